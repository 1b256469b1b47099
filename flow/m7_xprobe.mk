# measure M7 in four states: from a power-up with every register unknown, both resets, one update and register
# reads, every M7 register without a reset value in release 2.0 must hold no unknown bit and no control output
# may be unknown. Release 2.0's RTL passes, and so must the grade's, whose weights must also equal release
# 2.0's in this simulation. The grade's tree with the reset values of M7 taken out must fail
M7_XPROBE_OUT ?= build/m7_xprobe
M7_XPROBE_TB := tests/m7_xprobe/xprobe_tb.sv
M7_XPROBE_SRC_2.0 := $(ECO1_SRC)
M7_XPROBE_SRC_2.1 := $(G1300LP_SRC)
M7_XPROBE_BAD := tests/mends/bad_reset_values.patch

define m7_xprobe
	rm -rf $(M7_XPROBE_OUT)/$(1) && mkdir -p $(M7_XPROBE_OUT)/$(1)
	{ echo '--top-module xprobe_tb'; echo '-f $(2)/files.f'; \
	  for file in $(wildcard models/*.sv) $(M7_XPROBE_TB); do echo $$file; done; } > $(M7_XPROBE_OUT)/$(1)/sim.f
	$(SIMULATE) -f $(M7_XPROBE_OUT)/$(1)/sim.f > $(M7_XPROBE_OUT)/$(1)/sim.log 2>&1; \
	  echo $$? > $(M7_XPROBE_OUT)/$(1)/status; \
	  grep '^CYCLES\|^REGISTER\|^OUTPUT\|^WEIGHTS\|^CHECKSUM\|^M7 XPROBE' $(M7_XPROBE_OUT)/$(1)/sim.log \
	    || tail -n 20 $(M7_XPROBE_OUT)/$(1)/sim.log
endef

.PHONY: m7-xprobe-2.0 m7-xprobe-2.1 m7-xprobe-bad
m7-xprobe-2.0: $(ECO1_SRC)/applied $(M7_XPROBE_TB)
	$(call m7_xprobe,2.0,$(M7_XPROBE_SRC_2.0))
	test "$$(cat $(M7_XPROBE_OUT)/2.0/status)" = 0 && grep -q '^M7 XPROBE PASS' $(M7_XPROBE_OUT)/2.0/sim.log

m7-xprobe-2.1: m7-xprobe-2.0 $(G1300LP_SRC)/applied
	$(call m7_xprobe,2.1,$(M7_XPROBE_SRC_2.1))
	test "$$(cat $(M7_XPROBE_OUT)/2.1/status)" = 0 && grep -q '^M7 XPROBE PASS' $(M7_XPROBE_OUT)/2.1/sim.log
	grep '^CHECKSUM ' $(M7_XPROBE_OUT)/2.0/sim.log > $(M7_XPROBE_OUT)/2.1/reference.txt
	grep '^CHECKSUM ' $(M7_XPROBE_OUT)/2.1/sim.log | cmp -s - $(M7_XPROBE_OUT)/2.1/reference.txt \
	  || { echo "the weights in four states differ from release 2.0's"; exit 1; }
	@echo "the weights in four states equal release 2.0's"

# the grade's tree without the reset values of M7, which must fail
m7-xprobe-bad: $(G1300LP_SRC)/applied $(M7_XPROBE_TB) $(M7_XPROBE_BAD)
	rm -rf $(M7_XPROBE_OUT)/bad-src && mkdir -p $(M7_XPROBE_OUT)/bad-src/tree
	cp -a $(G1300LP_SRC)/tree/rtl $(M7_XPROBE_OUT)/bad-src/tree/
	patch -s -p1 -d $(M7_XPROBE_OUT)/bad-src/tree < $(M7_XPROBE_BAD)
	sed -e 's@^rtl/@$(M7_XPROBE_OUT)/bad-src/tree/rtl/@' $(M7_XPROBE_OUT)/bad-src/tree/rtl/files.f \
	  > $(M7_XPROBE_OUT)/bad-src/files.f
	$(call m7_xprobe,bad,$(M7_XPROBE_OUT)/bad-src)
	grep -q '^M7 XPROBE FAIL' $(M7_XPROBE_OUT)/bad/sim.log \
	  || { echo "the four-state probe did not fail without the reset values of M7"; exit 1; }
	@echo "the four-state probe failed without the reset values of M7"
