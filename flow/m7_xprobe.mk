# measure M7 of release 2.1 in four states: from a power-up with every register unknown, both resets and one
# update, every M7 register without a reset value must hold no unknown bit. Release 2.0's RTL passes. Release
# 2.1's fails, because an enable that compares with an unknown held value is itself unknown and never loads,
# so m7-xprobe-2.1 is a listed miss of four-state simulation only
M7_XPROBE_OUT ?= build/m7_xprobe
M7_XPROBE_TB := tests/m7_xprobe/xprobe_tb.sv
M7_XPROBE_SRC_2.0 := $(ECO1_SRC)
M7_XPROBE_SRC_2.1 := $(G1300LP_SRC)

.PHONY: m7-xprobe-2.0 m7-xprobe-2.1
m7-xprobe-2.0: $(ECO1_SRC)/applied
m7-xprobe-2.1: $(G1300LP_SRC)/applied

m7-xprobe-2.0 m7-xprobe-2.1: m7-xprobe-%: $(M7_XPROBE_TB)
	rm -rf $(M7_XPROBE_OUT)/$* && mkdir -p $(M7_XPROBE_OUT)/$*
	{ echo '--top-module xprobe_tb'; echo '-f $(M7_XPROBE_SRC_$*)/files.f'; \
	  for file in $(wildcard models/*.sv) $(M7_XPROBE_TB); do echo $$file; done; } > $(M7_XPROBE_OUT)/$*/sim.f
	$(SIMULATE) -f $(M7_XPROBE_OUT)/$*/sim.f > $(M7_XPROBE_OUT)/$*/sim.log 2>&1; status=$$?; \
	  grep '^CYCLES\|^REGISTER\|^WEIGHTS\|^CHECKSUM\|^M7 XPROBE' $(M7_XPROBE_OUT)/$*/sim.log \
	    || tail -n 20 $(M7_XPROBE_OUT)/$*/sim.log; \
	  test $$status -eq 0 && grep -q '^M7 XPROBE PASS' $(M7_XPROBE_OUT)/$*/sim.log
