ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/tests/trial23
include $(ROOT)/tools/checks.mk

BASE ?= $(ROOT)/build/g1300lp/src/tree
PATCH ?= $(ROOT)/grade1300sp/trial/rtl.patch
OUT ?= $(ROOT)/build/trial23/bench
BENCH := $(HERE)/stall_tb.sv
BAD_PATCHES := $(wildcard $(HERE)/bad_*.patch)
SOURCES := chest_pkg.sv chest_sync.sv chest_regs.sv chest_wgt_out.sv

VERILATOR ?= verilator
VFLAGS := --binary --timing --assert --timescale 1ps/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all stall stall-verilator stall-bad
all: stall stall-verilator stall-bad

# a copy of the release tree with the patch, and a bad variant over it where one is given
define tree
	test -f $(BASE)/rtl/chest_regs.sv || { echo "no release tree in $(BASE)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	cp -a $(BASE)/rtl $(1)/rtl
	patch -s -p1 -d $(1) < $(PATCH)
	$(if $(2),patch -s -p1 -d $(1) < $(2))
	{ echo '--top-module stall_tb'; echo '--timescale 1ps/1ps'; \
	  for file in $(SOURCES); do echo $(1)/rtl/$$file; done; echo $(BENCH); } > $(1)/sim.f
endef

stall:
	$(call tree,$(OUT)/good)
	cd $(OUT)/good && $(SIMULATE) -f sim.f > sim.log 2>&1 || { tail -n 20 sim.log; exit 1; }
	@grep '^PASS stall_tb' $(OUT)/good/sim.log || { tail -n 20 $(OUT)/good/sim.log; exit 1; }

stall-verilator:
	$(call tree,$(OUT)/verilator)
	$(VERILATOR) $(VFLAGS) --Mdir $(OUT)/verilator/obj -o Vstall_tb -f $(OUT)/verilator/sim.f \
	  > $(OUT)/verilator/build.log 2>&1 || { tail -n 40 $(OUT)/verilator/build.log; exit 1; }
	cd $(OUT)/verilator && ./obj/Vstall_tb > sim.log 2>&1 || { tail -n 20 sim.log; exit 1; }
	@grep '^PASS stall_tb' $(OUT)/verilator/sim.log || { tail -n 20 $(OUT)/verilator/sim.log; exit 1; }

# every bad variant must end the simulation with a failed check, not with a build error
stall-bad:
	@test -n "$(BAD_PATCHES)" || { echo "no bad variants in $(HERE)"; exit 1; }
	@status=0; for bad in $(BAD_PATCHES); do \
	  name=$$(basename $$bad .patch); dir=$(OUT)/$$name; \
	  $(MAKE) --no-print-directory -f $(HERE)/Makefile bad-tree BAD_DIR=$$dir BAD=$$bad > /dev/null || { status=1; continue; }; \
	  if (cd $$dir && $(SIMULATE) -f sim.f > sim.log 2>&1); then \
	    echo "FAIL $$name: the testbench passed"; status=1; \
	  elif grep -q '^ERROR\|FAIL stall_tb' $$dir/sim.log; then \
	    echo "PASS $$name: the testbench failed"; grep -m 3 '^ERROR' $$dir/sim.log | sed 's/^/  /'; \
	  else \
	    echo "FAIL $$name: the simulation stopped without a failed check"; tail -n 10 $$dir/sim.log; status=1; \
	  fi; \
	done; exit $$status

.PHONY: bad-tree
bad-tree:
	$(call tree,$(BAD_DIR),$(BAD))
