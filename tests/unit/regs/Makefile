ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/regs
BUILD ?= $(ROOT)/build/unit_regs
SEED ?= 1

VERILATOR ?= verilator
VFLAGS := --binary --timing --assert --timescale 1ps/1ps -j 2 --threads 1 \
	--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style
RUNFLAGS := +verilator+seed+$(SEED) +verilator+rand+reset+2

PKG := $(ROOT)/rtl/chest_pkg.sv
MODELS := $(wildcard $(ROOT)/models/*.sv)

SRC_tb_sram := $(addprefix $(ROOT)/rtl/,chest_sram_pilot.sv chest_sram_cov.sv chest_sram_sub.sv)
SRC_tb_reset := $(addprefix $(ROOT)/rtl/,chest_reset_core.sv chest_reset_reg.sv chest_sync.sv chest_clock_gate.sv)
SRC_tb_regs := $(addprefix $(ROOT)/rtl/,chest_regs.sv chest_sync.sv chest_sram_cov.sv)
SRC_tb_reg_port := $(addprefix $(ROOT)/rtl/,chest_reset_core.sv chest_reset_reg.sv chest_sync.sv \
	chest_reg_if.sv chest_regs.sv chest_sram_cov.sv)
SRC_tb_wgt_out := $(addprefix $(ROOT)/rtl/,chest_wgt_out.sv chest_sram_sub.sv)

TESTS := tb_sram tb_reset tb_regs tb_reg_port tb_wgt_out

.PHONY: all build $(TESTS) tb_sram_collision clean
all: $(TESTS) tb_sram_collision

build: $(TESTS:%=$(BUILD)/%/V%)

.SECONDEXPANSION:
$(BUILD)/%/V%: $(HERE)/%.sv $(PKG) $$(SRC_%) $(MODELS)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module $* --Mdir $(BUILD)/$* -o V$* \
		$(PKG) $(SRC_$*) $(MODELS) $(HERE)/$*.sv > $(BUILD)/$*.build.log 2>&1 \
		|| (tail -40 $(BUILD)/$*.build.log; exit 1)

$(TESTS): %: $(BUILD)/%/V%
	cd $(BUILD) && ./$*/V$* $(RUNFLAGS) > $*.log 2>&1 || (tail -30 $*.log; exit 1)
	@grep -q "^PASS $*" $(BUILD)/$*.log || (tail -30 $(BUILD)/$*.log; exit 1)
	@grep "^PASS $*" $(BUILD)/$*.log

# two requests to one bank in a cycle must stop the simulation
tb_sram_collision: $(BUILD)/tb_sram/Vtb_sram
	@cd $(BUILD) && if ./tb_sram/Vtb_sram $(RUNFLAGS) +collide > tb_sram_collision.log 2>&1; then \
		echo "FAIL tb_sram_collision: the simulation did not stop"; exit 1; fi
	@grep -q "sub bank.*more than one access" $(BUILD)/tb_sram_collision.log \
		|| (echo "FAIL tb_sram_collision: no assertion message"; tail -20 $(BUILD)/tb_sram_collision.log; exit 1)
	@echo "PASS tb_sram_collision (assertion fired as expected)"

clean:
	rm -rf $(BUILD)
