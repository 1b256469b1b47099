# release 2.0: the 1.3 GHz grade of release 1.1, implemented again from synthesis with the same scripts
# in its own build folder. Its settings (flow/settings_1300.tcl) and core period are the only differences;
# its source is the patched tree of release 1.1. A target of the main flow runs for the grade as
# grade1300-TARGET, for example grade1300-route or grade1300-own-checks.
GRADE1300_OUT ?= build/g1300
GRADE1300_THREADS ?= 6
GRADE1300_TOML := signoff/$(TOP)_1300.toml
GRADE1300_VARS = FLOW_OUT=$(GRADE1300_OUT)/flow SYNTH_OUT=$(GRADE1300_OUT)/synth CHECKS_OUT=$(GRADE1300_OUT)/checks \
  GRADE_INPUTS=$(PIN_REFERENCE) HANDOFF_LAYOUT=$(GRADE1300_OUT)/flow/eco/eco \
  FILELIST=$(ECO1_SRC)/files.f CORE_PERIOD_PS=769 GRADE_SETTINGS=flow/settings_1300.tcl KIT_VT="L R SL" \
  SIGNOFF_TOML=$(GRADE1300_TOML) EARLY_OUT=build/signoff/g1300-early THREADS=$(GRADE1300_THREADS) \
  HANDOFF_OUT=$(GRADE1300_OUT)/handoff HANDOFF_NAME=$(TOP)_1300 HANDOFF_REFERENCE_DEF=$(FINAL)/$(TOP).def \
  BENCH_REPORT=build/signoff/$(TOP)_1300/report.json ROUTE_PENDING_PREFIX=g1300_
GRADE1300 = $(MAKE) --no-print-directory $(GRADE1300_VARS)

grade1300-%: $(ECO1_SRC)/applied
	$(GRADE1300) $*

# the grade's hand-off package compares its pins with those of release 1.0
grade1300-handoff grade1300-handoff-bad-inputs: $(FINAL)/$(TOP).def

# the grade's bench alone at its core period, as continuous integration runs it
.PHONY: grade1300-bench
grade1300-bench: $(ECO1_SRC)/applied
	signoff run $(GRADE1300_TOML) -j $(or $(SIGNOFF_JOBS),$(GRADE1300_THREADS)) --only design,bench \
	  --out build/signoff/g1300-bench

# the whole sign-off of the grade, then its own checks and its hand-off package with its bad inputs;
# --record writes runs/signoff.csv, which is set aside while the package is made, as for release 1.1
GRADE1300_CONFIG := $(GRADE1300_TOML) signoff/$(TOP)_1300.limits.toml grade1300/design.json sdc/func.sdc \
  sdc/shift.sdc flow/settings_1300.tcl
.PHONY: grade1300-signoff grade1300-layout
grade1300-layout: $(ECO1_SRC)/applied
	$(GRADE1300) final

grade1300-signoff: grade1300-layout $(FINAL)/$(TOP).def
	git diff --quiet HEAD -- $(GRADE1300_CONFIG) || { echo "the grade's sign-off configuration differs from the commit"; exit 1; }
	@mkdir -p build/signoff
	sha256sum $(GRADE1300_CONFIG) > build/signoff/g1300_config.sha256
	status=0; signoff run $(GRADE1300_TOML) -j $(or $(SIGNOFF_JOBS),$(GRADE1300_THREADS)) $(SIGNOFF_MODE) $(SIGNOFF_RECORD) || status=1; \
	  sha256sum --check --quiet build/signoff/g1300_config.sha256 || { echo "the grade's sign-off configuration changed during the run"; status=1; }; \
	  $(GRADE1300) own-checks || status=1; $(GRADE1300) unloaded-check || status=1; \
	  cp runs/signoff.csv $(GRADE1300_OUT)/signoff.csv.recorded && git checkout -- runs/signoff.csv; \
	  $(GRADE1300) handoff-bad-inputs || status=1; \
	  cmp -s $(GRADE1300_OUT)/signoff.csv.recorded runs/signoff.csv || cp $(GRADE1300_OUT)/signoff.csv.recorded runs/signoff.csv; \
	  exit $$status

# the pin table of release 1.0, which the grade's floorplan places its pins from; generated from the final
# DEF of release 1.0 and committed, and the grade's hand-off checks every pin against that DEF again
PIN_REFERENCE := flow/pins_release_1.0.tsv
.PHONY: pin-reference
pin-reference: $(FINAL)/$(TOP).def
	python3 scripts/pin_reference.py --def $< --out $(PIN_REFERENCE) \
	  --source "the final DEF of release 1.0 (make final; closure-2, commit 2757405)"

