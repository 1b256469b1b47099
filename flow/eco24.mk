# release 2.4: release 2.3's RTL with eco24/rtl.patch (SINCE_RESET for the register checks), as an ECO on
# release 2.3's final layout with the ECO stage of release 1.1. The patched tree is synthesized with
# release 2.3's script, settings and activity, and the cones of its new and changed registers go into the
# released layout, whose cells stay as they are
ECO24_OUT ?= build/eco24
ECO24_SRC := $(ECO24_OUT)/src
ECO24_SYNTH := $(ECO24_OUT)/synth
ECO24_STAGE := $(ECO24_OUT)/layout
ECO24_LAYOUT := $(ECO24_STAGE)/layout
ECO24_FINAL := $(ECO24_OUT)/final
ECO24_PATCH := eco24/rtl.patch
ECO24_CHANGED := eco24/changed_registers.txt
ECO24_TOML := signoff/$(TOP)_eco24.toml

$(ECO24_SRC)/inputs.sha: FORCE $(G1300SP_SRC)/applied
	$(call stamp,$(ECO24_PATCH) $(G1300SP_SRC)/inputs.sha,)

$(ECO24_SRC)/applied: $(ECO24_SRC)/inputs.sha
	rm -rf $(ECO24_SRC)/tree && mkdir -p $(ECO24_SRC)/tree
	tar -cf - -C $(G1300SP_SRC)/tree . | tar -xf - -C $(ECO24_SRC)/tree
	patch -s -p1 -d $(ECO24_SRC)/tree < $(ECO24_PATCH)
	sed -e 's@^rtl/@$(ECO24_SRC)/tree/rtl/@' $(ECO24_SRC)/tree/rtl/files.f > $(ECO24_SRC)/files.f
	touch $@

# these rules run inside the grade's make, which sets the synthesis, the layout and the released files; the
# checks of the ECO layout take its synthesis as theirs, and then leave the rule to it
ifneq ($(SYNTH_OUT),$(ECO24_SYNTH))
ECO24_RTL = $(shell sed -e 's@^rtl/@$(ECO24_SRC)/tree/rtl/@' $(G1300SP_SRC)/tree/rtl/files.f 2>/dev/null)
$(ECO24_SYNTH)/inputs.sha: FORCE $(ECO24_SRC)/applied $(SYNTH_ACTIVITY)
	$(call stamp,tools/synth.tcl sdc/func.sdc $(ECO24_SRC)/files.f $(ECO24_RTL) $(SYNTH_ACTIVITY),LANES=$(LANES) \
	  VT=$(SYNTH_VT) EFFORT=$(SYNTH_EFFORT)$(if $(GRADE_STAMP), $(GRADE_STAMP))$(if $(SYNTH_POWER_STAMP), $(SYNTH_POWER_STAMP)))

$(ECO24_SYNTH)/$(TOP).v: $(ECO24_SYNTH)/inputs.sha
	FILELIST=$(ECO24_SRC)/files.f RESULTS=$(@D) REPORTS=$(@D) $(SYNTHESIS) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
endif

ECO24_INPUTS = $(FLOW_OUT)/eco/eco.odb $(SYNTH_OUT)/$(TOP).v $(ECO24_SYNTH)/$(TOP).v
$(ECO24_STAGE)/inputs.sha: FORCE $(ECO24_INPUTS)
	$(call stamp,scripts/eco_cones.py scripts/netlist.py flow/eco1.tcl flow/eco1_edit.tcl flow/eco1_picture.tcl \
	  flow/clock_report.tcl flow/picture.tcl flow/gds.py $(FLOW_COMMON) $(ECO24_CHANGED) $(ECO24_INPUTS),)

$(ECO24_LAYOUT).odb: $(ECO24_STAGE)/inputs.sha
	python3 scripts/eco_cones.py --old $(SYNTH_OUT)/$(TOP).v --new $(ECO24_SYNTH)/$(TOP).v \
	  --changed $(ECO24_CHANGED) --lef $(KIT_LEFS) --liberty $(ECO1_LIBERTY) --prefix eco24_ --out $(@D) \
	  > $(@D)/cones.log 2>&1 || { cat $(@D)/cones.log; exit 1; }
	ECO1_OUT=$(ECO24_OUT) ECO1_PATCH=$(@D)/patch.tcl ECO_FILL_PREFIX=eco24_FILLER_ $(LAYOUT) flow/eco1.tcl \
	  > $(@D)/layout.log 2>&1 || { tail -n 20 $(@D)/layout.log; exit 1; }
	for corner in slow fast; do FLOW_OUT=$(ECO24_OUT) STAGE=layout CORNER=$$corner $(LAYOUT) flow/clock_report.tcl \
	  > $(@D)/clock_$$corner.log 2>&1 || { tail -n 20 $(@D)/clock_$$corner.log; exit 1; }; done
	FLOW_OUT=$(ECO24_OUT) STAGE=layout $(PICTURE) > $(@D)/picture.log 2>&1
	ECO1_OUT=$(ECO24_OUT) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -gui -exit \
	  flow/eco1_picture.tcl > $(@D)/changed_area.log 2>&1 || { tail -n 20 $(@D)/changed_area.log; exit 1; }
	$(STREAM) -rd design=$(@D)/layout.def -rd out=$(@D)/layout.gds -r flow/gds.py > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; exit 1; }

$(ECO24_FINAL)/$(TOP).%: $(ECO24_LAYOUT).odb
	@mkdir -p $(@D)
	cp $(ECO24_LAYOUT).$* $@

.PHONY: eco24-src eco24-synth eco24-layout
eco24-src: $(ECO24_SRC)/applied

eco24-synth: $(ECO24_SRC)/applied $(G1300SP_ACTIVITY)
	$(G1300SP) $(ECO24_SYNTH)/$(TOP).v

eco24-layout: $(ECO24_SRC)/applied $(G1300SP_ACTIVITY)
	$(G1300SP) $(ECO24_FINAL)/$(TOP).def $(ECO24_FINAL)/$(TOP).gds $(ECO24_FINAL)/$(TOP).v $(ECO24_FINAL)/$(TOP).spef

# the own checks and the package of the ECO layout, in the grade's make. The checks take the patched tree
# and its synthesis, and the package keeps the grade's, so that no stage of release 2.3's layout is judged
# out of date by another netlist
ECO24_CHECKS = $(G1300SP) CHECK_NETLIST=$(ECO24_FINAL)/$(TOP).v CLOCK_DEF=$(ECO24_FINAL)/$(TOP).def \
  CLOCK_SPEF=$(ECO24_FINAL)/$(TOP).spef FILELIST=$(ECO24_SRC)/files.f SYNTH_OUT=$(ECO24_SYNTH) \
  CHECKS_OUT=$(ECO24_OUT)/checks CHECK_KEPT=$(ECO24_STAGE)/kept_cells.txt
ECO24_HANDOFF = $(G1300SP) HANDOFF_OUT=$(ECO24_OUT)/handoff HANDOFF_LAYOUT=$(ECO24_LAYOUT) FINAL=$(ECO24_FINAL) \
  HANDOFF_NAME=$(TOP)_eco24 BENCH_REPORT=build/signoff/$(TOP)_eco24/report.json \
  HANDOFF_RUN="the ECO layout in $(ECO24_OUT) at commit $(shell git rev-parse --short HEAD)"

.PHONY: eco24-bench eco24-own-checks eco24-equiv eco24-unloaded eco24-handoff eco24-signoff
eco24-bench: $(ECO24_SRC)/applied
	signoff run $(ECO24_TOML) -j $(or $(SIGNOFF_JOBS),$(G1300SP_THREADS)) --only design,bench \
	  --out build/signoff/eco24-bench

eco24-own-checks: eco24-layout
	$(ECO24_CHECKS) own-checks

# the ECO netlist against the patched RTL alone, as continuous integration runs it
eco24-equiv: eco24-layout
	$(ECO24_CHECKS) equiv-check

# cells that drive nothing: only the spares and the cells that the ECO kept; with the first kept cell left off
# the list, the check must fail
eco24-unloaded: eco24-layout
	$(ECO24_CHECKS) unloaded-check unloaded-check-refute
	@mkdir -p $(ECO24_OUT)/checks/kept
	tail -n +2 $(ECO24_STAGE)/kept_cells.txt > $(ECO24_OUT)/checks/kept/short.txt
	$(ECO24_CHECKS) unloaded-check CHECK_KEPT=$(ECO24_OUT)/checks/kept/short.txt \
	  CHECKS_OUT=$(ECO24_OUT)/checks/kept > $(ECO24_OUT)/checks/kept/make.log 2>&1; status=$$?; \
	  tail -n 3 $(ECO24_OUT)/checks/kept/unloaded.log; \
	  test $$status -ne 0 && grep -q '^UNLOADED CHECK FAIL$$' $(ECO24_OUT)/checks/kept/unloaded.log \
	  || { echo "the unloaded check passed a kept cell left off the list"; exit 1; }

eco24-handoff: eco24-layout $(FINAL)/$(TOP).def
	$(ECO24_HANDOFF) handoff-bad-inputs

# the whole sign-off, then the own checks, the checks of cells that drive nothing, the directed tests of the
# register file, the four-state probe and the hand-off package with its bad inputs
ECO24_CONFIG := $(ECO24_TOML) signoff/$(TOP)_1300.limits.toml eco24/design.json $(ECO24_PATCH) $(ECO24_CHANGED) \
  $(G1300SP_CONFIG)
eco24-signoff: eco24-layout grade1300sp-layout $(FINAL)/$(TOP).def
	git diff --quiet HEAD -- $(ECO24_CONFIG) || { echo "the sign-off configuration of release 2.4 differs from the commit"; exit 1; }
	@mkdir -p build/signoff
	sha256sum $(ECO24_CONFIG) > build/signoff/eco24_config.sha256
	status=0; signoff run $(ECO24_TOML) -j $(or $(SIGNOFF_JOBS),$(G1300SP_THREADS)) $(SIGNOFF_MODE) $(SIGNOFF_RECORD) || status=1; \
	  sha256sum --check --quiet build/signoff/eco24_config.sha256 || { echo "the sign-off configuration of release 2.4 changed during the run"; status=1; }; \
	  $(MAKE) eco24-own-checks eco24-unloaded || status=1; \
	  $(MAKE) mend-tests mend-tests-bad m7-xprobe-2.4 || status=1; \
	  cp runs/signoff.csv $(ECO24_OUT)/signoff.csv.recorded && git checkout -- runs/signoff.csv; \
	  $(MAKE) eco24-handoff || status=1; \
	  cmp -s $(ECO24_OUT)/signoff.csv.recorded runs/signoff.csv || cp $(ECO24_OUT)/signoff.csv.recorded runs/signoff.csv; \
	  exit $$status
