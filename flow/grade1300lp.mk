# the 1.3 GHz grade at lower workload power without spare cells: the patched tree of release 1.1 with
# grade1300lp/rtl.patch on a copy, implemented again from synthesis with the flow of release 2.0 in its own build
# folder. The patch holds the RTL of release 2.3, whose layout is the spare-cell flow's, so this flow is release
# 2.1's on that RTL and is not a release. A target of the main flow runs for it as grade1300lp-TARGET.
G1300LP_OUT ?= build/g1300lp
G1300LP_SRC := $(G1300LP_OUT)/src
G1300LP_PATCH := grade1300lp/rtl.patch
G1300LP_THREADS ?= 6
G1300LP_TOML := signoff/$(TOP)_1300lp.toml

$(G1300LP_SRC)/inputs.sha: FORCE $(ECO1_SRC)/applied
	$(call stamp,$(G1300LP_PATCH) $(ECO1_SRC)/inputs.sha,)

$(G1300LP_SRC)/applied: $(G1300LP_SRC)/inputs.sha
	rm -rf $(G1300LP_SRC)/tree && mkdir -p $(G1300LP_SRC)/tree
	tar -cf - -C $(ECO1_SRC)/tree . | tar -xf - -C $(G1300LP_SRC)/tree
	patch -s -p1 -d $(G1300LP_SRC)/tree < $(G1300LP_PATCH)
	sed -e 's@^rtl/@$(G1300LP_SRC)/tree/rtl/@' $(G1300LP_SRC)/tree/rtl/files.f > $(G1300LP_SRC)/files.f
	touch $@

# synthesis: ICGx4 gates with at most 24 flops behind each (M4), and a weight on power with the activity of the
# block's signals on the bench's workload (M5)
G1300LP_ACTIVITY := $(G1300LP_OUT)/activity/ports.vcd
$(G1300LP_ACTIVITY): $(G1300LP_SRC)/applied scripts/port_activity.py scripts/port_activity_dump.sv grade1300lp/design.json
	python3 scripts/port_activity.py --design grade1300lp/design.json --builder '$(BENCH_BUILD)' \
	  --jobs $(G1300LP_THREADS) --out $(G1300LP_OUT)/activity

G1300LP_SYNTH = SYNTH_CLOCK_GATE=ICGx4_ASAP7_75t_R SYNTH_GATE_MAX_BITS=24 SYNTH_POWER_WEIGHT=1 \
  SYNTH_ACTIVITY=$(G1300LP_ACTIVITY) SYNTH_ACTIVITY_SCOPE=chest_tb/dut

G1300LP_VARS = $(G1300LP_SYNTH) FLOW_OUT=$(G1300LP_OUT)/flow SYNTH_OUT=$(G1300LP_OUT)/synth CHECKS_OUT=$(G1300LP_OUT)/checks \
  GRADE_INPUTS="$(PIN_REFERENCE) flow/settings_1300.tcl" HANDOFF_LAYOUT=$(G1300LP_OUT)/flow/eco/eco \
  FILELIST=$(G1300LP_SRC)/files.f CORE_PERIOD_PS=769 GRADE_SETTINGS=flow/settings_1300lp.tcl KIT_VT="L R SL" \
  SIGNOFF_TOML=$(G1300LP_TOML) EARLY_OUT=build/signoff/g1300lp-early THREADS=$(G1300LP_THREADS) \
  HANDOFF_OUT=$(G1300LP_OUT)/handoff HANDOFF_NAME=$(TOP)_1300lp HANDOFF_REFERENCE_DEF=$(FINAL)/$(TOP).def \
  BENCH_REPORT=build/signoff/$(TOP)_1300lp/report.json ROUTE_PENDING_PREFIX=g1300lp_
G1300LP = $(MAKE) --no-print-directory $(G1300LP_VARS)

.PHONY: grade1300lp-src grade1300lp-bench grade1300lp-layout grade1300lp-signoff
grade1300lp-src: $(G1300LP_SRC)/applied

grade1300lp-%: $(G1300LP_SRC)/applied $(G1300LP_ACTIVITY)
	$(G1300LP) $*

grade1300lp-handoff grade1300lp-handoff-bad-inputs: $(FINAL)/$(TOP).def

# the bench alone on the changed RTL at the grade's period, as continuous integration runs it
grade1300lp-bench: $(G1300LP_SRC)/applied
	signoff run $(G1300LP_TOML) -j $(or $(SIGNOFF_JOBS),$(G1300LP_THREADS)) --only design,bench \
	  --out build/signoff/g1300lp-bench

# the whole sign-off, then the own checks and the hand-off package with its bad inputs, as for release 2.0
G1300LP_CONFIG := $(G1300LP_TOML) signoff/$(TOP)_1300.limits.toml grade1300lp/design.json $(G1300LP_PATCH) \
  sdc/func.sdc sdc/shift.sdc flow/settings_1300.tcl flow/settings_1300lp.tcl
grade1300lp-layout: $(G1300LP_SRC)/applied $(G1300LP_ACTIVITY)
	$(G1300LP) final

grade1300lp-signoff: grade1300lp-layout $(FINAL)/$(TOP).def
	git diff --quiet HEAD -- $(G1300LP_CONFIG) || { echo "the sign-off configuration of release 2.1 differs from the commit"; exit 1; }
	@mkdir -p build/signoff
	sha256sum $(G1300LP_CONFIG) > build/signoff/g1300lp_config.sha256
	status=0; signoff run $(G1300LP_TOML) -j $(or $(SIGNOFF_JOBS),$(G1300LP_THREADS)) $(SIGNOFF_MODE) $(SIGNOFF_RECORD) || status=1; \
	  sha256sum --check --quiet build/signoff/g1300lp_config.sha256 || { echo "the sign-off configuration of release 2.1 changed during the run"; status=1; }; \
	  $(G1300LP) own-checks || status=1; $(G1300LP) unloaded-check || status=1; \
	  cp runs/signoff.csv $(G1300LP_OUT)/signoff.csv.recorded && git checkout -- runs/signoff.csv; \
	  $(G1300LP) handoff-bad-inputs || status=1; \
	  cmp -s $(G1300LP_OUT)/signoff.csv.recorded runs/signoff.csv || cp $(G1300LP_OUT)/signoff.csv.recorded runs/signoff.csv; \
	  exit $$status
