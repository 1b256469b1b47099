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

# the same probe on gate-level netlists, where a gate with an unknown input can give an unknown that the RTL
# resolves: the grade's synthesized netlist with the kit's own cell models (a flop with an unknown clock edge
# turns unknown), and a generic netlist of the grade's RTL from the open synthesis with its own cell models.
# Each must keep the control outputs known and send release 2.0's weights. The generic netlist of the tree
# without the reset values of M7 must fail
M7_NETLIST_CELLS ?= kit
M7_GENERIC_MODELS := models/ICGx1_ASAP7_75t_R.sv models/fakeram7_256x32.sv models/fakeram7_128x64.sv \
  models/fakeram_256x64.sv

.PHONY: m7-xprobe-netlist m7-xprobe-generic m7-xprobe-generic-bad
m7-xprobe-netlist: m7-xprobe-2.0
	test -f $(G1300SP_OUT)/synth/$(TOP).v || { echo "no synthesized netlist in $(G1300SP_OUT)/synth"; exit 1; }
	python3 scripts/xprobe_netlist.py --netlist $(G1300SP_OUT)/synth/$(TOP).v --testbench $(M7_XPROBE_TB) \
	  --models $(wildcard models/*.sv) --platform $(PLATFORM_DIR) --simulator '$(SIMULATE)' --cells $(M7_NETLIST_CELLS) \
	  --reference $(M7_XPROBE_OUT)/2.0/sim.log --out $(M7_XPROBE_OUT)/netlist-$(M7_NETLIST_CELLS)

define m7_generic
	python3 scripts/generic_netlist.py --filelist $(2)/files.f --top $(TOP) --blackbox $(M7_GENERIC_MODELS) \
	  --out $(M7_XPROBE_OUT)/$(1)
	{ echo '--top-module xprobe_tb'; echo '+define+NETLIST'; echo $(M7_XPROBE_OUT)/$(1)/generic.v; \
	  echo $$(yosys-config --datdir)/simcells.v; for file in $(wildcard models/*.sv) $(M7_XPROBE_TB); do echo $$file; done; } \
	  > $(M7_XPROBE_OUT)/$(1)/sim.f
	$(SIMULATE) -f $(M7_XPROBE_OUT)/$(1)/sim.f > $(M7_XPROBE_OUT)/$(1)/sim.log 2>&1; \
	  echo $$? > $(M7_XPROBE_OUT)/$(1)/status; \
	  grep '^CYCLES\|^OUTPUT\|^WEIGHTS\|^CHECKSUM\|^M7 XPROBE' $(M7_XPROBE_OUT)/$(1)/sim.log \
	    || tail -n 20 $(M7_XPROBE_OUT)/$(1)/sim.log
endef

m7-xprobe-generic: m7-xprobe-2.0 $(G1300LP_SRC)/applied
	$(call m7_generic,generic,$(G1300LP_SRC))
	test "$$(cat $(M7_XPROBE_OUT)/generic/status)" = 0 && grep -q '^M7 XPROBE PASS' $(M7_XPROBE_OUT)/generic/sim.log
	grep '^CHECKSUM ' $(M7_XPROBE_OUT)/2.0/sim.log > $(M7_XPROBE_OUT)/generic/reference.txt
	grep '^CHECKSUM ' $(M7_XPROBE_OUT)/generic/sim.log | cmp -s - $(M7_XPROBE_OUT)/generic/reference.txt \
	  || { echo "the weights of the generic netlist differ from release 2.0's"; exit 1; }
	@echo "the generic netlist keeps the control outputs known and sends release 2.0's weights"

m7-xprobe-generic-bad: m7-xprobe-bad
	$(call m7_generic,generic-bad,$(M7_XPROBE_OUT)/bad-src)
	grep -q '^M7 XPROBE FAIL' $(M7_XPROBE_OUT)/generic-bad/sim.log \
	  || { echo "the generic netlist's probe did not fail without the reset values of M7"; exit 1; }
	@echo "the generic netlist's probe failed without the reset values of M7"

# release 2.4's tree, on which the probe also reads SINCE_RESET
.PHONY: m7-xprobe-2.4
m7-xprobe-2.4: m7-xprobe-2.0 $(ECO24_SRC)/applied
	$(call m7_xprobe,2.4,$(ECO24_SRC))
	test "$$(cat $(M7_XPROBE_OUT)/2.4/status)" = 0 && grep -q '^M7 XPROBE PASS' $(M7_XPROBE_OUT)/2.4/sim.log
	grep '^CHECKSUM ' $(M7_XPROBE_OUT)/2.0/sim.log > $(M7_XPROBE_OUT)/2.4/reference.txt
	grep '^CHECKSUM ' $(M7_XPROBE_OUT)/2.4/sim.log | cmp -s - $(M7_XPROBE_OUT)/2.4/reference.txt \
	  || { echo "the weights in four states differ from release 2.0's"; exit 1; }
	@echo "the weights in four states equal release 2.0's"
