TOP := anglesite_chest
THREADS ?= 8
FILELIST ?= rtl/files.f
LANES ?= $(shell sed -n '/parameter/s/.*\<LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/$(TOP).sv 2>/dev/null | head -n 1)
SYNTH_OUT ?= build/synth
FLOW_OUT ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_256x32 fakeram7_128x64 fakeram_256x64
SYNTH_VT ?= LVT RVT
SYNTH_EFFORT ?= medium
SDC := sdc/func.sdc

# a speed grade sets its core period (ps), its settings over flow/settings.tcl, the threshold voltages of
# its cell layouts and its sign-off configuration
CORE_PERIOD_PS ?=
GRADE_SETTINGS ?=
KIT_VT ?= L R
SIGNOFF_TOML ?= signoff/$(TOP).toml
ROUTE_PENDING_PREFIX ?=
GRADE_STAMP := $(if $(CORE_PERIOD_PS),PERIOD=$(CORE_PERIOD_PS) SETTINGS=$(GRADE_SETTINGS) KIT_VT=$(KIT_VT))

export TOP THREADS FILELIST LANES SYNTH_OUT FLOW_OUT PLATFORM_DIR MACROS SYNTH_VT SYNTH_EFFORT SDC CORE_PERIOD_PS \
  GRADE_SETTINGS

include tools/tools.mk

PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl

RTL_WORDS := $(filter-out +% -%,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(FILELIST) 2>/dev/null))
RTL := $(foreach file,$(RTL_WORDS),$(if $(wildcard $(file)),$(file),$(dir $(FILELIST))$(file)))
GRADE_INPUTS ?=
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_INPUTS) tools/layout_hooks.tcl $(SDC)
FINAL := $(FLOW_OUT)/final

# the GDS: the routed DEF with the kit's cell layouts, by KLayout; the kit ships no layout for the SRAMs
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,$(KIT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM = klayout -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" \
  -rd empty='fakeram.*'

.PHONY: synth floorplan pdn scan_swap gpl spare scan_stitch dpl place cts route fill eco final views handoff check-floorplan \
  check-route \
  versions FORCE
synth: $(SYNTH_OUT)/$(TOP).v
floorplan: $(FLOW_OUT)/floorplan/floorplan.odb
pdn: $(FLOW_OUT)/pdn/pdn.odb
scan_swap: $(FLOW_OUT)/scan_swap/scan_swap.odb
gpl: $(FLOW_OUT)/global_place/global_place.odb
spare: $(FLOW_OUT)/spare/spare.odb
scan_stitch: $(FLOW_OUT)/scan_stitch/scan_stitch.odb
dpl: $(FLOW_OUT)/detail_place/detail_place.odb
place: dpl
cts: $(FLOW_OUT)/cts/cts.odb
route: $(FLOW_OUT)/route/route.odb
fill: $(FLOW_OUT)/fill/fill.odb
eco: $(FLOW_OUT)/eco/eco.odb
final: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v $(FINAL)/$(TOP).spef

versions:
	@$(TOOL_VERSIONS)

# a stage reruns only when the content of its inputs changes: inputs.sha holds their hashes and the
# settings, and is rewritten only when these differ
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# a build may set its clock gate, the most flops behind one, and a weight on power with the ports' activity
SYNTH_CLOCK_GATE ?=
SYNTH_GATE_MAX_BITS ?=
SYNTH_POWER_WEIGHT ?=
SYNTH_ACTIVITY ?=
SYNTH_ACTIVITY_SCOPE ?=
export SYNTH_CLOCK_GATE SYNTH_GATE_MAX_BITS SYNTH_POWER_WEIGHT SYNTH_ACTIVITY SYNTH_ACTIVITY_SCOPE
SYNTH_POWER_STAMP := $(strip $(if $(SYNTH_CLOCK_GATE),GATE=$(SYNTH_CLOCK_GATE)) $(if \
  $(SYNTH_GATE_MAX_BITS),MAX_BITS=$(SYNTH_GATE_MAX_BITS)) $(if $(SYNTH_POWER_WEIGHT),POWER=$(SYNTH_POWER_WEIGHT) \
  SCOPE=$(SYNTH_ACTIVITY_SCOPE)))

$(SYNTH_OUT)/inputs.sha: FORCE $(SYNTH_ACTIVITY)
	$(call stamp,tools/synth.tcl sdc/func.sdc $(FILELIST) $(RTL) $(SYNTH_ACTIVITY),LANES=$(LANES) VT=$(SYNTH_VT) \
	  EFFORT=$(SYNTH_EFFORT)$(if $(GRADE_STAMP), $(GRADE_STAMP))$(if $(SYNTH_POWER_STAMP), $(SYNTH_POWER_STAMP)))

$(SYNTH_OUT)/$(TOP).v: $(SYNTH_OUT)/inputs.sha
	@test -n "$(LANES)" || { echo "LANES is not set and rtl/$(TOP).sv gives no default"; exit 1; }
	RESULTS=$(@D) REPORTS=$(@D) $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# a build with spare cells puts them into the free sites of the routed layout and routes their nets, before fill
SPARE_CELLS ?=
LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place cts route $(if $(SPARE_CELLS),spare) \
  fill eco
previous_floorplan := $(SYNTH_OUT)/$(TOP).v
previous_pdn := $(FLOW_OUT)/floorplan/floorplan.odb
previous_scan_swap := $(FLOW_OUT)/pdn/pdn.odb
previous_global_place := $(FLOW_OUT)/scan_swap/scan_swap.odb
previous_scan_stitch := $(FLOW_OUT)/global_place/global_place.odb
previous_spare := $(FLOW_OUT)/route/route.odb
previous_detail_place := $(FLOW_OUT)/scan_stitch/scan_stitch.odb
previous_cts := $(FLOW_OUT)/detail_place/detail_place.odb
previous_route := $(FLOW_OUT)/cts/cts.odb
previous_fill := $(FLOW_OUT)/$(if $(SPARE_CELLS),spare/spare,route/route).odb
previous_eco := $(FLOW_OUT)/fill/fill.odb

# steps that some stages add to their own: clock reports at each corner in a session of its own, the
# congestion map (drawn before the stage, so that a route stopped at global routing still has it), the GDS
define clock_reports
	for corner in slow fast; do STAGE=$(1) CORNER=$$$$corner $$(LAYOUT) flow/clock_report.tcl \
	  > $(FLOW_OUT)/$(1)/clock_$$$$corner.log 2>&1 || { tail -n 20 $(FLOW_OUT)/$(1)/clock_$$$$corner.log; exit 1; }; done
endef
define congestion_map
	@mkdir -p $(FLOW_OUT)/$(1)
	STAGE=$(previous_stage_$(1)) OUT_STAGE=$(1) $$(CONGESTION) > $(FLOW_OUT)/$(1)/congestion_map.log 2>&1 \
	  || { tail -n 20 $(FLOW_OUT)/$(1)/congestion_map.log; exit 1; }
endef
define stream_gds
	$$(STREAM) -rd design=$(FLOW_OUT)/$(1)/$(1).def -rd out=$(FLOW_OUT)/$(1)/$(1).gds -r flow/gds.py > $(FLOW_OUT)/$(1)/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_OUT)/$(1)/gds.log; exit 1; }
endef
previous_stage_route := cts
CONGESTION = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/congestion.tcl
inputs_cts := flow/clock_report.tcl
inputs_route := flow/clock_report.tcl flow/congestion.tcl
inputs_fill := flow/gds.py
inputs_eco := flow/clock_report.tcl flow/gds.py
define bump_check
	python3 scripts/bump_sites.py --def $(FLOW_OUT)/pdn/pdn.def --settings flow/settings.tcl > $(FLOW_OUT)/pdn/bump_sites.toml
	sed -n '/^sources\.VDD = \[/,/^\]/p; /^sources\.VSS = \[/,/^\]/p' $(SIGNOFF_TOML) | diff - $(FLOW_OUT)/pdn/bump_sites.toml \
	  || { echo "the supply sources in $(SIGNOFF_TOML) differ from the bump sites of this die"; exit 1; }
endef
inputs_pdn := scripts/bump_sites.py
after_pdn = $(bump_check)
before_route = $(call congestion_map,route)
after_cts = $(call clock_reports,cts)
after_route = $(call clock_reports,route)
after_fill = $(call stream_gds,fill)
after_eco = $(call clock_reports,eco)$(newline)$(call stream_gds,eco)
define newline


endef

# a layout stage: the script of its name on the previous checkpoint, its log, and a picture
define layout_stage
$(FLOW_OUT)/$(1)/inputs.sha: FORCE $(previous_$(1))
	$$(call stamp,flow/$(1).tcl $(FLOW_COMMON) $(inputs_$(1)) $(previous_$(1)),$(GRADE_STAMP))

$(FLOW_OUT)/$(1)/$(1).odb: $(FLOW_OUT)/$(1)/inputs.sha
	$(before_$(1))
	$$(LAYOUT) flow/$(1).tcl > $(FLOW_OUT)/$(1)/$(1).log 2>&1 || { tail -n 20 $(FLOW_OUT)/$(1)/$(1).log; exit 1; }
	STAGE=$(1) $$(PICTURE) > $(FLOW_OUT)/$(1)/picture.log 2>&1
	$(after_$(1))
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

$(FLOW_OUT)/floorplan/floorplan.odb: export NETLIST = $(SYNTH_OUT)/$(TOP).v

# the final files, which sign-off reads, are the ECO stage's. A make that points FINAL at the files of an
# ECO release takes them from that release's own rule, never from this flow's stages
ifeq ($(FINAL),$(FLOW_OUT)/final)
$(FINAL)/$(TOP).%: $(FLOW_OUT)/eco/eco.odb
	@mkdir -p $(@D)
	cp $(FLOW_OUT)/eco/eco.$* $@
endif

# release 1.1: the solve-health report as an ECO on the final layout of release 1.0. The patches in eco/
# change a copy of the RTL, the model, its test cases and the testbench under $(ECO1_OUT)/src, whose RTL
# is synthesized with the same script and settings as release 1.0
ECO1_OUT ?= build/eco1
ECO1_SRC := $(ECO1_OUT)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO1_TREES := rtl model tests/cases tb models

$(ECO1_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO1_PATCHES) $(shell find $(ECO1_TREES) -type f | sort),)

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/tree && mkdir -p $(ECO1_SRC)/tree
	tar -cf - $(ECO1_TREES) | tar -xf - -C $(ECO1_SRC)/tree
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC)/tree < $$patch || exit 1; done
	sed -e 's@^rtl/@$(ECO1_SRC)/tree/rtl/@' $(ECO1_SRC)/tree/rtl/files.f > $(ECO1_SRC)/files.f
	touch $@

ECO1_SYNTH := $(ECO1_OUT)/synth
$(ECO1_SYNTH)/inputs.sha: FORCE $(ECO1_SRC)/applied
	$(call stamp,tools/synth.tcl sdc/func.sdc $(ECO1_SRC)/files.f $(shell sed -e 's@^@$(ECO1_SRC)/tree/@' \
	  rtl/files.f),LANES=$(LANES) VT=$(SYNTH_VT) EFFORT=$(SYNTH_EFFORT))

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_SYNTH)/inputs.sha
	FILELIST=$(ECO1_SRC)/files.f RESULTS=$(@D) REPORTS=$(@D) $(SYNTHESIS) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }

.PHONY: eco1-src eco1-synth eco1-model-check eco1-bench eco1-signoff eco1-own-checks eco1-handoff
eco1-src: $(ECO1_SRC)/applied
eco1-synth: $(ECO1_SYNTH)/$(TOP).v

# the patched model's self-checks, and its cases against a fresh run of the patched generator
eco1-model-check: $(ECO1_SRC)/applied
	cd $(ECO1_SRC)/tree && python3 model/test_model.py
	rm -rf $(ECO1_SRC)/cases && cd $(ECO1_SRC)/tree && python3 model/gen_cases.py --out ../cases > ../gen_cases.log
	diff -r $(ECO1_SRC)/tree/tests/cases $(ECO1_SRC)/cases

# the layout stage of the ECO, from the final layout of release 1.0
include flow/eco1.mk

# test=backpressure of the bench over core periods and register clock phases, on the sources of release
# 1.0 and on those of release 1.1 and the grade, each with the set-up that lets update 1 leave early,
# which must fail. It runs in the simulator and in Verilator, which sign-off runs the bench in, since the
# two draw different ready patterns
BACKPRESSURE_PERIODS := 0.700,0.769,0.833,0.900
BACKPRESSURE_PHASES := 0.287,0.611,1.049,1.733,2.381,2.903,3.217,3.911
.PHONY: backpressure-margin
backpressure-margin: $(ECO1_SRC)/applied
	for builder in simulator verilator; do \
	  command=$$(test $$builder = simulator && echo '$(BENCH_BUILD)' || echo verilator); \
	  for design in design.json grade1300/design.json; do \
	    name=$$(dirname $$design | sed -e 's@^\.$$@release_1.0@')_$$builder; \
	    python3 scripts/backpressure_margin.py --builder "$$command" --label $$builder --design $$design \
	      --out build/backpressure/$$name --periods $(BACKPRESSURE_PERIODS) --phases $(BACKPRESSURE_PHASES) \
	      --seeds 1,2,3 --jobs $(THREADS) --bad --report build/backpressure/$$name.txt || exit 1; \
	  done; \
	done

ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_SIGNOFF = signoff run $(ECO1_CONFIG) -j $(or $(SIGNOFF_JOBS),$(THREADS))
ECO1_FINAL := $(ECO1_OUT)/final
ECO1_CHECKS = CHECK_NETLIST=$(ECO1_FINAL)/$(TOP).v CLOCK_DEF=$(ECO1_FINAL)/$(TOP).def CLOCK_SPEF=$(ECO1_FINAL)/$(TOP).spef \
  FILELIST=$(ECO1_SRC)/files.f SYNTH_OUT=$(ECO1_SYNTH) CHECKS_OUT=$(ECO1_OUT)/checks
ECO1_HANDOFF = HANDOFF_OUT=$(ECO1_OUT)/handoff HANDOFF_LAYOUT=$(ECO1_LAYOUT) FINAL=$(ECO1_FINAL) \
  HANDOFF_NAME=$(TOP)_eco1 HANDOFF_REFERENCE_DEF=$(FINAL)/$(TOP).def BENCH_REPORT=build/signoff/$(TOP)_eco1/report.json \
  HANDOFF_RUN="the ECO layout in $(ECO1_OUT) at commit $(shell git rev-parse --short HEAD)"

# the patched bench alone, as continuous integration runs it
eco1-bench: $(ECO1_SRC)/applied
	$(ECO1_SIGNOFF) --only design,bench --out build/signoff/eco1-bench

eco1-own-checks: $(ECO1_FINAL)/$(TOP).v
	$(MAKE) own-checks $(ECO1_CHECKS)

eco1-handoff: $(ECO1_FINAL)/$(TOP).v $(FINAL)/$(TOP).def
	$(MAKE) handoff-bad-inputs $(ECO1_HANDOFF)

# release 1.1: the frozen flow to the final layout of release 1.0, the ECO stage, the whole sign-off of the
# ECO configuration, the own checks on the ECO layout and its hand-off package. --record writes
# runs/signoff.csv, which is set aside while the package is made, so that its manifest names a clean commit,
# and put back after
ECO1_SIGNOFF_CONFIG := $(ECO1_CONFIG) signoff/$(TOP).limits.toml eco/design.json sdc/func.sdc sdc/shift.sdc
eco1-signoff: $(ECO1_FINAL)/$(TOP).v $(ECO1_FINAL)/$(TOP).gds $(ECO1_FINAL)/$(TOP).def $(ECO1_FINAL)/$(TOP).spef \
  $(FINAL)/$(TOP).def
	git diff --quiet HEAD -- $(ECO1_SIGNOFF_CONFIG) || { echo "the ECO sign-off configuration differs from the commit"; exit 1; }
	@mkdir -p build/signoff
	sha256sum $(ECO1_SIGNOFF_CONFIG) > build/signoff/eco1_config.sha256
	status=0; $(ECO1_SIGNOFF) $(SIGNOFF_MODE) $(SIGNOFF_RECORD) || status=1; \
	  sha256sum --check --quiet build/signoff/eco1_config.sha256 || { echo "the ECO sign-off configuration changed during the run"; status=1; }; \
	  $(MAKE) eco1-own-checks || status=1; \
	  cp runs/signoff.csv $(ECO1_OUT)/signoff.csv.recorded && git checkout -- runs/signoff.csv; \
	  $(MAKE) eco1-handoff || status=1; \
	  cmp -s $(ECO1_OUT)/signoff.csv.recorded runs/signoff.csv || cp $(ECO1_OUT)/signoff.csv.recorded runs/signoff.csv; \
	  exit $$status

# hand-off package of the final layout: views, pin order, checks and manifest
include flow/handoff.mk

# release 2.0, the 1.3 GHz grade
include flow/grade1300.mk

# the 1.3 GHz grade at lower workload power, without spare cells
include flow/grade1300lp.mk

# release 2.3, the grade's RTL with spare cells
include flow/grade1300sp.mk

# release 2.4, release 2.3's RTL with SINCE_RESET as an ECO on release 2.3's layout
include flow/eco24.mk

# release 2.4's RTL against release 2.0's at the ports, and measure M7 in four states
include flow/compare.mk
include flow/m7_xprobe.mk

# directed tests of release 2.4's register checks and STATUS
include flow/mends.mk

check-floorplan: $(FLOW_OUT)/detail_place/detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/detail_place/detail_place.def --settings flow/settings.tcl \
	  $(if $(GRADE_SETTINGS),--settings $(GRADE_SETTINGS))

# the project's own checks, the sign-off command and the flow through detailed routing
# parallel checks of one sign-off run; make signoff lowers it where three runs share the machine
SIGNOFF_JOBS ?=
SIGNOFF = signoff run $(SIGNOFF_TOML) -j $(or $(SIGNOFF_JOBS),$(THREADS))
EARLY_OUT ?= build/signoff/early

.PHONY: ci model-check unit-check engine-check bench early signoff signoff-backend own-checks route-equiv \
  route-equiv-refute
# the flows of releases 1.0, 2.0 and 2.3 side by side, each with its own checks in order and five threads,
# which the machine's 15 cores allow for three; release 2.4's ECO follows release 2.3's final layout
.PHONY: ci-main ci-grade1300 ci-grade1300lp ci-grade1300sp
ci:
	$(MAKE) -j3 --output-sync=recurse ci-main ci-grade1300 ci-grade1300sp THREADS=5 GRADE1300_THREADS=5 \
	  G1300SP_THREADS=5

ci-main:
	$(MAKE) -j1 model-check unit-check engine-check bench place check-floorplan early route check-route route-equiv \
	  route-equiv-refute eco1-model-check eco1-bench backpressure-margin

ci-grade1300: $(ECO1_SRC)/applied
	$(GRADE1300) -j1 grade1300-bench place check-floorplan early route route-clock-check check-route route-equiv

ci-grade1300lp: $(G1300LP_SRC)/applied $(G1300LP_ACTIVITY)
	$(G1300LP) -j1 grade1300lp-bench place check-floorplan early route route-clock-check check-route route-equiv

ci-grade1300sp: $(G1300SP_SRC)/applied $(G1300SP_ACTIVITY)
	$(G1300SP) -j1 grade1300sp-bench mend-tests mend-tests-bad m7-xprobe-2.1 m7-xprobe-bad m7-xprobe-generic \
	  m7-xprobe-generic-bad place m7-xprobe-netlist check-floorplan early route route-clock-check check-route spare \
	  spare-check-refute equiv-check SPARE_DEF=$(G1300SP_OUT)/flow/spare/spare.def \
	  CHECK_NETLIST=$(G1300SP_OUT)/flow/spare/spare.v
	$(MAKE) -j1 eco24-bench m7-xprobe-2.4 eco24-layout eco24-unloaded eco24-equiv

check-route: $(FLOW_OUT)/route/route.odb
	python3 scripts/check_route.py --summary $(FLOW_OUT)/route/summary.rpt --pending tb/pending \
	  $(if $(ROUTE_PENDING_PREFIX),--prefix $(ROUTE_PENDING_PREFIX))

# every stage to the GDS, the whole sign-off in both modes at every corner, then the project's own checks and
# the hand-off package with its checks, each also run on bad inputs; the configuration must be the committed
# one and must not change while the run reads it
# SIGNOFF_RECORD=--record writes the run's figures into runs/signoff.csv, after a change that moves them
SIGNOFF_RECORD ?=
# every configuration is signed off under the release bars, where the extra benches do not count toward the
# bench, coverage and mutants, and nothing may be open; SIGNOFF_MODE= runs the ordinary bars
SIGNOFF_MODE ?= --release
SIGNOFF_CONFIG := signoff/$(TOP).toml signoff/$(TOP).limits.toml design.json sdc/func.sdc sdc/shift.sdc
# one sign-off at a time with eight parallel checks: one took 27 GB at six (g1300-signoff-1), and three side
# by side ran the machine's 48 GB out (release-2.0). Releases 1.0 and 1.1 go first, while the layouts of
# releases 2.0 and 2.3 are built beside them, then 2.0 and 2.4 (the ECO on release 2.3's layout) in turn,
# each with its own checks and package, then the comparison of release 2.4's RTL with release 2.0's
SIGNOFF_JOBS_RELEASE ?= 8
.PHONY: signoff-main signoff-releases
signoff:
	status=0; \
	  $(MAKE) -k -j3 --output-sync=recurse signoff-releases grade1300-layout grade1300sp-layout \
	    SIGNOFF_JOBS=$(SIGNOFF_JOBS_RELEASE) || status=1; \
	  $(MAKE) grade1300-signoff SIGNOFF_JOBS=$(SIGNOFF_JOBS_RELEASE) || status=1; \
	  $(MAKE) eco24-signoff SIGNOFF_JOBS=$(SIGNOFF_JOBS_RELEASE) || status=1; \
	  $(MAKE) release-compare || status=1; \
	  exit $$status

signoff-releases:
	status=0; $(MAKE) signoff-main || status=1; $(MAKE) eco1-signoff || status=1; exit $$status

signoff-main: final
	git diff --quiet HEAD -- $(SIGNOFF_CONFIG) || { echo "the sign-off configuration differs from the commit"; exit 1; }
	@mkdir -p build/signoff
	sha256sum $(SIGNOFF_CONFIG) > build/signoff/config.sha256
	status=0; $(SIGNOFF) $(SIGNOFF_MODE) $(SIGNOFF_RECORD) || status=1; \
	  sha256sum --check --quiet build/signoff/config.sha256 || { echo "the sign-off configuration changed during the run"; status=1; }; \
	  $(MAKE) own-checks || status=1; $(MAKE) handoff-bad-inputs || status=1; \
	  exit $$status

# the layout's part of sign-off, between layouts
signoff-backend: final
	$(SIGNOFF) --only slack,electrical,clocks,placement,macros,grid,routing --out build/signoff/backend

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --out build/model/cases > build/model/gen_cases.log
	diff -r tests/cases build/model/cases

unit-check:
	$(MAKE) -C tests/unit/regs
	$(MAKE) -C tests/unit/frontend
	python3 tests/unit/lane/run_lane.py
	python3 tests/unit/lane/run_rsqrt.py

engine-check:
	$(MAKE) -C tests/engine

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# the routed netlist against the RTL, with scan held off
route-equiv: $(FLOW_OUT)/route/route.odb
	$(MAKE) equiv-check CHECK_NETLIST=$(FLOW_OUT)/route/route.v

# the equivalence check on a bad input: the routed netlist with wgt_valid inverted must be refuted with a
# counterexample, not only left unproved
route-equiv-refute: $(FLOW_OUT)/route/route.odb
	@mkdir -p $(CHECKS_OUT)/refute
	python3 scripts/invert_output.py $(FLOW_OUT)/route/route.v --port wgt_valid --out $(CHECKS_OUT)/refute/inverted.v
	$(MAKE) --no-print-directory equiv-check CHECK_NETLIST=$(CHECKS_OUT)/refute/inverted.v \
	  CHECKS_OUT=$(CHECKS_OUT)/refute > $(CHECKS_OUT)/refute/equiv.log 2>&1; \
	  status=$$?; tail -n 6 $(CHECKS_OUT)/refute/equiv.log; \
	  test $$status -ne 0 && grep -q '^counterexample: wgt_valid ' $(CHECKS_OUT)/refute/equiv.log \
	  || { echo "the equivalence check did not refute the inverted wgt_valid"; exit 1; }

early: $(FLOW_OUT)/detail_place/detail_place.def
	$(SIGNOFF) --early $(FLOW_OUT)/detail_place/detail_place.def --out $(EARLY_OUT)

# own checks: scan shift, reset from power-up, threshold voltage mix, clock tree and equivalence, each on
# the latest layout stage that has what it reads
include tools/checks.mk

CHECKS_OUT ?= build/checks
CHECK_THREADS ?= 4
LATEST_NETLIST := $(firstword $(wildcard $(FINAL)/$(TOP).v $(foreach stage,eco fill route cts detail_place,\
  $(FLOW_OUT)/$(stage)/$(stage).v)))
LATEST_TREE := $(firstword $(wildcard $(FINAL)/$(TOP).def $(foreach stage,eco fill route cts,$(FLOW_OUT)/$(stage)/$(stage).def)))
CHECK_NETLIST ?= $(or $(LATEST_NETLIST),$(FLOW_OUT)/detail_place/detail_place.v)
CLOCK_DEF ?= $(or $(LATEST_TREE),$(FLOW_OUT)/cts/cts.def)
CLOCK_SPEF ?= $(firstword $(wildcard $(basename $(CLOCK_DEF)).spef $(if $(filter $(FINAL)/%,$(CLOCK_DEF)),\
  $(FLOW_OUT)/eco/eco.spef)))
CLOCK_TIMER ?= openroad -no_splash -exit -threads 1
RESET_PATCH ?=
OWN_CHECKS := scan-check reset-check vt-check clock-check equiv-check

.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@failed=; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

scan-check:
	python3 scripts/scan_check.py --netlist $(CHECK_NETLIST) --testbench tests/scan/scan_tb.sv \
	  --models $(wildcard models/*.sv) --platform $(PLATFORM_DIR) --simulator '$(SIMULATE)' --chains 16 \
	  --out $(CHECKS_OUT)/scan

reset-check:
	python3 scripts/reset_check.py --filelist $(FILELIST) --models $(wildcard models/*.sv) \
	  --testbench tests/reset/gate_reset_check.sv tests/reset/reset_tb.sv --top reset_tb \
	  $(if $(RESET_PATCH),--patch $(RESET_PATCH)) --simulator '$(SIMULATE)' --out $(CHECKS_OUT)/reset

vt-check:
	python3 scripts/vt_check.py $(CHECK_NETLIST) --limit-pct 25

# cells whose outputs drive nothing, on the latest layout with a tree; a check of the grade, since
# release 1.0 keeps nine clock gates that synthesis left without registers
.PHONY: unloaded-check
CHECK_SPARES ?=
CHECK_KEPT ?=
unloaded-check:
	@mkdir -p $(CHECKS_OUT)
	CHECK_DEF=$(CLOCK_DEF) CHECK_SPARES='$(CHECK_SPARES)' CHECK_KEPT='$(CHECK_KEPT)' openroad -no_splash -exit -threads 1 scripts/unloaded_cells.tcl > $(CHECKS_OUT)/unloaded.log 2>&1; \
	  status=$$?; grep -v '^\[\|^read \|^OpenROAD\|^Features\|^This program\|license' $(CHECKS_OUT)/unloaded.log; \
	  test $$status -eq 0 && tail -n 1 $(CHECKS_OUT)/unloaded.log | grep -q '^UNLOADED CHECK PASS$$'

# the same check on a copy of the layout in which one spare cell has lost its spare name, which it must find
.PHONY: unloaded-check-refute spare-check spare-check-refute
unloaded-check-refute:
	@mkdir -p $(CHECKS_OUT)/refute
	python3 scripts/spare_map.py rename --def $(CLOCK_DEF) --pattern '$(CHECK_SPARES)' --out $(CHECKS_OUT)/refute/renamed.def
	$(MAKE) --no-print-directory unloaded-check CLOCK_DEF=$(CHECKS_OUT)/refute/renamed.def \
	  CHECKS_OUT=$(CHECKS_OUT)/refute > $(CHECKS_OUT)/refute/make.log 2>&1; status=$$?; \
	  tail -n 4 $(CHECKS_OUT)/refute/unloaded.log; \
	  test $$status -ne 0 && grep -q '^UNLOADED CHECK FAIL$$' $(CHECKS_OUT)/refute/unloaded.log \
	  || { echo "the unloaded check passed a cell that drives nothing and is not a spare"; exit 1; }

# spare cells: the map of the final layout, checked against it with the ties, flops and distances
SPARE_DISTANCE_UM ?= 20
SPARE_DEF ?= $(FINAL)/$(TOP).def
spare-check: $(SPARE_DEF)
	@mkdir -p $(CHECKS_OUT)/spares
	python3 scripts/spare_map.py write --def $< --pattern '$(CHECK_SPARES)' --out $(CHECKS_OUT)/spares/spares.tsv \
	  --run "the layout $<"
	python3 scripts/spare_map.py check --def $< --pattern '$(CHECK_SPARES)' --map $(CHECKS_OUT)/spares/spares.tsv \
	  --max-distance-um $(SPARE_DISTANCE_UM) --lef $(KIT_LEFS)

# the check on a map with one cell moved by a site, which it must refuse
spare-check-refute: spare-check
	awk -F '\t' -v OFS='\t' '!done && $$4 ~ /^[0-9]/ { $$4 = sprintf("%.3f", $$4 + 0.054); done = 1 } 1' \
	  $(CHECKS_OUT)/spares/spares.tsv > $(CHECKS_OUT)/spares/moved.tsv
	python3 scripts/spare_map.py check --def $(SPARE_DEF) --pattern '$(CHECK_SPARES)' \
	  --map $(CHECKS_OUT)/spares/moved.tsv --max-distance-um $(SPARE_DISTANCE_UM) --lef $(KIT_LEFS) > $(CHECKS_OUT)/spares/moved.log 2>&1; \
	  status=$$?; tail -n 3 $(CHECKS_OUT)/spares/moved.log; \
	  test $$status -ne 0 && grep -q '^SPARE CHECK FAIL' $(CHECKS_OUT)/spares/moved.log \
	  || { echo "the spare check passed a map with a moved cell"; exit 1; }

# the clock check on the routed layout with the route stage's extraction, ahead of the spares, fill and the
# timing ECO; on the tree stage's estimated wires it read 40 ps more insertion than the same tree once routed
.PHONY: route-clock-check
route-clock-check: $(FLOW_OUT)/route/route.odb
	$(MAKE) --no-print-directory clock-check CLOCK_DEF=$(FLOW_OUT)/route/route.def \
	  CLOCK_SPEF=$(FLOW_OUT)/route/route.spef CHECKS_OUT=$(CHECKS_OUT)/route CHECK_SPARES=

clock-check:
	python3 scripts/clock_check.py --def $(CLOCK_DEF) $(if $(CLOCK_SPEF),--spef '$(CLOCK_SPEF)') --sdc sdc/func.sdc \
	  --platform $(PLATFORM_DIR) --macros $(MACROS) --clocks clk_core clk_reg --timer '$(CLOCK_TIMER)' \
	  --insertion-ps 380 --skew-ps 60 $(if $(CHECK_SPARES),--exclude '$(CHECK_SPARES)') --out $(CHECKS_OUT)/clock

equiv-check:
	$(EQUIVALENCE) --netlist $(CHECK_NETLIST) --top $(TOP) --filelist $(FILELIST) --platform $(PLATFORM_DIR) \
	  --macros $(MACROS) --clocks clk_core clk_reg --constants scan_en=0 --remove-port scan_out \
	  --synth-out $(SYNTH_OUT) --synth-netlist $(SYNTH_OUT)/$(TOP).v --threads $(CHECK_THREADS) --budget-s 1800 \
	  --out $(CHECKS_OUT)/equiv

.DELETE_ON_ERROR:

FORCE:
