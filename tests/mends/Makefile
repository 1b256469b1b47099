ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/tests/mends

BASE ?= $(ROOT)/build/g1300sp/src/tree
OUT ?= $(ROOT)/build/mends/bench
CASES ?= $(if $(wildcard $(BASE)/tests/cases/limits/health.hex),$(BASE)/tests/cases,$(ROOT)/build/eco1/src/tree/tests/cases)
TREE = $(abspath $(BASE))
CASE_DIR = $(abspath $(CASES))
BENCH := $(HERE)/mends_tb.sv
LANE_COUNTS := 6 3
TESTS := reset_checks port_resets nested_checks busy_status
SEED ?= 1

VERILATOR ?= verilator
VFLAGS := --binary --timing --assert --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique
# registers and banks start from random values, as at power-up
RUN_ARGS = +cases=$(CASE_DIR) +verilator+rand+reset+2 +verilator+seed+$(SEED)

.PHONY: all mends mends-fail build runs
all: mends

# one build for each lane count, side by side
build:
	@test -f $(TREE)/rtl/files.f || { echo "no tree with rtl/files.f in $(TREE)"; exit 1; }
	@test -f $(CASE_DIR)/limits/health.hex || { echo "no test cases with health.hex in $(CASE_DIR)"; exit 1; }
	@pids=""; for lanes in $(LANE_COUNTS); do \
	  dir=$(OUT)/lanes$$lanes; rm -rf $$dir && mkdir -p $$dir; \
	  { echo '--top-module mends_tb'; echo "-GLANES=$$lanes"; \
	    sed -e 's@^rtl/@$(TREE)/rtl/@' $(TREE)/rtl/files.f; ls $(TREE)/models/*.sv; echo $(BENCH); } > $$dir/sim.f; \
	  $(VERILATOR) $(VFLAGS) --Mdir $$dir/obj -o Vmends_tb -f $$dir/sim.f > $$dir/build.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for lanes in $(LANE_COUNTS); do \
	  test -x $(OUT)/lanes$$lanes/obj/Vmends_tb || { echo "build failed at $$lanes lanes"; \
	    tail -n 30 $(OUT)/lanes$$lanes/build.log; status=1; }; \
	done; exit $$status

# every test at every lane count, four at a time
runs: build
	@for lanes in $(LANE_COUNTS); do for test in $(TESTS); do echo "$$lanes $$test"; done; done | \
	  xargs -P 4 -L 1 sh -c 'cd $(OUT)/lanes$$0 && ./obj/Vmends_tb +test=$$1 $(RUN_ARGS) > $$1.log 2>&1; exit 0'

mends: runs
	@status=0; for lanes in $(LANE_COUNTS); do for test in $(TESTS); do \
	  log=$(OUT)/lanes$$lanes/$$test.log; \
	  if grep -q "^PASS $${test}_$$lanes:" $$log; then grep "^PASS" $$log; \
	  elif grep -q "^FAIL $${test}_$$lanes:" $$log; then grep "^FAIL" $$log; grep -m 3 'ERROR' $$log | sed 's/^/  /'; status=1; \
	  else echo "$$test at $$lanes lanes stopped without its last line"; tail -n 10 $$log; status=1; fi; \
	done; done; exit $$status

# on a tree with a mend taken out: every run ends with its last line, and one of them with a failed check
mends-fail: runs
	@status=0; failed=0; for lanes in $(LANE_COUNTS); do for test in $(TESTS); do \
	  log=$(OUT)/lanes$$lanes/$$test.log; \
	  if grep -q "^FAIL $${test}_$$lanes:" $$log; then \
	    failed=1; grep "^FAIL" $$log; grep -m 3 'ERROR' $$log | sed 's/^/  /'; \
	  elif grep -q "^PASS $${test}_$$lanes:" $$log; then grep "^PASS" $$log; \
	  else echo "$$test at $$lanes lanes stopped without its last line"; tail -n 10 $$log; status=1; fi; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "no run failed a check on $(TREE)"; status=1; fi; exit $$status
