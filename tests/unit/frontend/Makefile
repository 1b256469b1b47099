PYTHON ?= python3
SEED ?= 1
RTL := ../../../rtl
LINT := verilator --lint-only -Wall

.PHONY: all lint pilot_gen capture correlator snapshot

all: lint pilot_gen capture correlator snapshot

lint:
	$(LINT) $(RTL)/chest_capture.sv
	$(LINT) $(RTL)/chest_pilot_gen.sv
	$(LINT) --top-module chest_correlator $(RTL)/chest_pilot_gen.sv $(RTL)/chest_correlator.sv
	$(LINT) $(RTL)/chest_snapshot.sv

pilot_gen capture correlator snapshot:
	$(PYTHON) run_$@.py --seed $(SEED)
