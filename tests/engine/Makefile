ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/engine
LANES ?= 3 4 5 6 7 8
RUNS ?= small:0 small:1 limits:0 limits:1 limits:2 limits:3 limits:4 limits:5
THREADS ?= 2
PYTHON ?= python3

RTL := chest_engine_pkg chest_lane chest_rsqrt chest_xbar chest_seq chest_engine chest_snapshot \
       chest_pilot_gen chest_correlator chest_sram_pilot chest_sram_cov chest_sram_sub
SOURCES := $(RTL:%=$(ROOT)/rtl/%.sv) $(wildcard $(ROOT)/models/fakeram*.sv) tb_engine.sv

.PHONY: all lint model check-self-test $(LANES:%=run-%)

all: model check-self-test $(LANES:%=run-%)

model:
	$(PYTHON) $(ROOT)/model/schedule.py --self-test
	$(PYTHON) $(ROOT)/model/schedule.py

check-self-test:
	$(PYTHON) check_engine.py --self-test

lint:
	for lanes in $(LANES); do \
	  verilator --lint-only -Wall -Wno-fatal -GLANES=$$lanes --top-module chest_engine $(RTL:%=$(ROOT)/rtl/%.sv) || exit 1; \
	done

$(BUILD)/L%/obj/tb: $(SOURCES)
	mkdir -p $(BUILD)/L$*
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_engine \
	  -GLANES=$* -Mdir $(BUILD)/L$*/obj -o tb $(SOURCES) > $(BUILD)/L$*/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/L$*/build.log; exit 1; }

# every run of RUNS (case:index) for one lane count; a failing run fails the target after all have run
$(LANES:%=run-%): run-%: $(BUILD)/L%/obj/tb
	status=0; \
	for run in $(RUNS); do \
	  name=$${run%%:*}; index=$${run##*:}; out=$(BUILD)/L$*/$$name-$$index; mkdir -p $$out; \
	  echo "== LANES $* case $$name update $$index"; \
	  $(BUILD)/L$*/obj/tb +case=$(ROOT)/tests/cases/$$name +index=$$index +out=$$out > $$out/run.log 2>&1 \
	    || { tail -n 20 $$out/run.log; status=1; continue; }; \
	  $(PYTHON) check_engine.py --lanes $* --case $(ROOT)/tests/cases/$$name --index $$index --out $$out || status=1; \
	done; \
	exit $$status
