# release 2.3: the RTL of the 1.3 GHz grade (the patched tree of release 1.1 with grade1300lp/rtl.patch) with
# release 2.1's flow and a spare-cell stage after routing, on a copy and in a build folder of its own. A
# target of the main flow runs for it as grade1300sp-TARGET.
G1300SP_OUT ?= build/g1300sp
G1300SP_SRC := $(G1300SP_OUT)/src
G1300SP_THREADS ?= 6
G1300SP_TOML := signoff/$(TOP)_1300sp.toml
SPARE_PATTERN := spare_*

$(G1300SP_SRC)/inputs.sha: FORCE $(ECO1_SRC)/applied
	$(call stamp,$(G1300LP_PATCH) $(ECO1_SRC)/inputs.sha,)

$(G1300SP_SRC)/applied: $(G1300SP_SRC)/inputs.sha
	rm -rf $(G1300SP_SRC)/tree && mkdir -p $(G1300SP_SRC)/tree
	tar -cf - -C $(ECO1_SRC)/tree . | tar -xf - -C $(G1300SP_SRC)/tree
	patch -s -p1 -d $(G1300SP_SRC)/tree < $(G1300LP_PATCH)
	sed -e 's@^rtl/@$(G1300SP_SRC)/tree/rtl/@' $(G1300SP_SRC)/tree/rtl/files.f > $(G1300SP_SRC)/files.f
	touch $@

# synthesis as for release 2.1, with the activity of the same bench on the same RTL
G1300SP_ACTIVITY := $(G1300SP_OUT)/activity/ports.vcd
$(G1300SP_ACTIVITY): $(G1300SP_SRC)/applied scripts/port_activity.py scripts/port_activity_dump.sv grade1300sp/design.json
	python3 scripts/port_activity.py --design grade1300sp/design.json --builder '$(BENCH_BUILD)' \
	  --jobs $(G1300SP_THREADS) --out $(G1300SP_OUT)/activity

G1300SP_SYNTH = SYNTH_CLOCK_GATE=ICGx4_ASAP7_75t_R SYNTH_GATE_MAX_BITS=24 SYNTH_POWER_WEIGHT=1 \
  SYNTH_ACTIVITY=$(G1300SP_ACTIVITY) SYNTH_ACTIVITY_SCOPE=chest_tb/dut

G1300SP_VARS = $(G1300SP_SYNTH) FLOW_OUT=$(G1300SP_OUT)/flow SYNTH_OUT=$(G1300SP_OUT)/synth CHECKS_OUT=$(G1300SP_OUT)/checks \
  GRADE_INPUTS="$(PIN_REFERENCE) flow/settings_1300.tcl flow/settings_1300lp.tcl" SPARE_CELLS=1 \
  HANDOFF_LAYOUT=$(G1300SP_OUT)/flow/eco/eco FILELIST=$(G1300SP_SRC)/files.f CORE_PERIOD_PS=769 \
  GRADE_SETTINGS=flow/settings_1300sp.tcl KIT_VT="L R SL" SIGNOFF_TOML=$(G1300SP_TOML) \
  EARLY_OUT=build/signoff/g1300sp-early THREADS=$(G1300SP_THREADS) HANDOFF_OUT=$(G1300SP_OUT)/handoff \
  HANDOFF_NAME=$(TOP)_1300sp HANDOFF_REFERENCE_DEF=$(FINAL)/$(TOP).def HANDOFF_SPARES=1 \
  BENCH_REPORT=build/signoff/$(TOP)_1300sp/report.json ROUTE_PENDING_PREFIX=g1300sp_ \
  CHECK_SPARES='$(SPARE_PATTERN)'
G1300SP = $(MAKE) --no-print-directory $(G1300SP_VARS)

.PHONY: grade1300sp-src grade1300sp-bench grade1300sp-layout grade1300sp-signoff
grade1300sp-src: $(G1300SP_SRC)/applied

grade1300sp-%: $(G1300SP_SRC)/applied $(G1300SP_ACTIVITY)
	$(G1300SP) $*

grade1300sp-handoff grade1300sp-handoff-bad-inputs: $(FINAL)/$(TOP).def

# the bench alone on the RTL at the grade's period, as continuous integration runs it
grade1300sp-bench: $(G1300SP_SRC)/applied
	signoff run $(G1300SP_TOML) -j $(or $(SIGNOFF_JOBS),$(G1300SP_THREADS)) --only design,bench \
	  --out build/signoff/g1300sp-bench

# the whole sign-off under the release bars, then the own checks, the spare-cell checks, the directed tests of
# the register file and the hand-off package with its bad inputs
G1300SP_CONFIG := $(G1300SP_TOML) signoff/$(TOP)_1300.limits.toml grade1300sp/design.json $(G1300LP_PATCH) \
  sdc/func.sdc sdc/shift.sdc flow/settings_1300.tcl flow/settings_1300lp.tcl flow/settings_1300sp.tcl
grade1300sp-layout: $(G1300SP_SRC)/applied $(G1300SP_ACTIVITY)
	$(G1300SP) final

grade1300sp-signoff: grade1300sp-layout $(FINAL)/$(TOP).def
	git diff --quiet HEAD -- $(G1300SP_CONFIG) || { echo "the sign-off configuration of release 2.3 differs from the commit"; exit 1; }
	@mkdir -p build/signoff
	sha256sum $(G1300SP_CONFIG) > build/signoff/g1300sp_config.sha256
	status=0; signoff run $(G1300SP_TOML) -j $(or $(SIGNOFF_JOBS),$(G1300SP_THREADS)) $(SIGNOFF_MODE) $(SIGNOFF_RECORD) || status=1; \
	  sha256sum --check --quiet build/signoff/g1300sp_config.sha256 || { echo "the sign-off configuration of release 2.3 changed during the run"; status=1; }; \
	  $(G1300SP) own-checks || status=1; $(G1300SP) unloaded-check || status=1; $(G1300SP) unloaded-check-refute || status=1; \
	  $(G1300SP) spare-check-refute || status=1; \
	  $(MAKE) mend-tests mend-tests-bad m7-xprobe-2.1 m7-xprobe-bad m7-xprobe-generic m7-xprobe-generic-bad \
	    m7-xprobe-netlist || status=1; \
	  cp runs/signoff.csv $(G1300SP_OUT)/signoff.csv.recorded && git checkout -- runs/signoff.csv; \
	  $(G1300SP) handoff-bad-inputs || status=1; \
	  cmp -s $(G1300SP_OUT)/signoff.csv.recorded runs/signoff.csv || cp $(G1300SP_OUT)/signoff.csv.recorded runs/signoff.csv; \
	  exit $$status

# a picture of the spare cells on the final layout
.PHONY: spare-picture
spare-picture: $(FINAL)/$(TOP).def
	PICTURE_DEF=$< PICTURE_OUT=$(FINAL)/spares.png QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash \
	  -gui -exit flow/spare_picture.tcl > $(FINAL)/spares.log 2>&1 || { tail -n 20 $(FINAL)/spares.log; exit 1; }
