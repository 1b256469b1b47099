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

export TOP THREADS FILELIST LANES SYNTH_OUT FLOW_OUT PLATFORM_DIR MACROS SYNTH_VT SYNTH_EFFORT SDC

include tools/tools.mk

PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl

RTL_WORDS := $(filter-out +% -%,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(FILELIST) 2>/dev/null))
RTL := $(foreach file,$(RTL_WORDS),$(if $(wildcard $(file)),$(file),$(dir $(FILELIST))$(file)))
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC)

.PHONY: synth floorplan pdn scan_swap gpl scan_stitch dpl place check-floorplan versions FORCE
synth: $(SYNTH_OUT)/$(TOP).v
floorplan: $(FLOW_OUT)/floorplan/floorplan.odb
pdn: $(FLOW_OUT)/pdn/pdn.odb
scan_swap: $(FLOW_OUT)/scan_swap/scan_swap.odb
gpl: $(FLOW_OUT)/global_place/global_place.odb
scan_stitch: $(FLOW_OUT)/scan_stitch/scan_stitch.odb
dpl: $(FLOW_OUT)/detail_place/detail_place.odb
place: dpl

versions:
	@$(TOOL_VERSIONS)

# a stage reruns only when the content of its inputs changes: inputs.sha holds their hashes and the
# settings, and is rewritten only when these differ
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_OUT)/inputs.sha: FORCE
	$(call stamp,tools/synth.tcl sdc/func.sdc $(FILELIST) $(RTL),LANES=$(LANES) VT=$(SYNTH_VT) EFFORT=$(SYNTH_EFFORT))

$(SYNTH_OUT)/$(TOP).v: $(SYNTH_OUT)/inputs.sha
	@test -n "$(LANES)" || { echo "LANES is not set and rtl/$(TOP).sv gives no default"; exit 1; }
	RESULTS=$(@D) REPORTS=$(@D) $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place
previous_floorplan := $(SYNTH_OUT)/$(TOP).v
previous_pdn := $(FLOW_OUT)/floorplan/floorplan.odb
previous_scan_swap := $(FLOW_OUT)/pdn/pdn.odb
previous_global_place := $(FLOW_OUT)/scan_swap/scan_swap.odb
previous_scan_stitch := $(FLOW_OUT)/global_place/global_place.odb
previous_detail_place := $(FLOW_OUT)/scan_stitch/scan_stitch.odb

# a layout stage: the script of its name on the previous checkpoint, its log, and a picture
define layout_stage
$(FLOW_OUT)/$(1)/inputs.sha: FORCE $(previous_$(1))
	$$(call stamp,flow/$(1).tcl $(FLOW_COMMON) $(previous_$(1)),)

$(FLOW_OUT)/$(1)/$(1).odb: $(FLOW_OUT)/$(1)/inputs.sha
	$$(LAYOUT) flow/$(1).tcl > $(FLOW_OUT)/$(1)/$(1).log 2>&1 || { tail -n 20 $(FLOW_OUT)/$(1)/$(1).log; exit 1; }
	STAGE=$(1) $$(PICTURE) > $(FLOW_OUT)/$(1)/picture.log 2>&1
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

$(FLOW_OUT)/floorplan/floorplan.odb: export NETLIST = $(SYNTH_OUT)/$(TOP).v

check-floorplan: $(FLOW_OUT)/detail_place/detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/detail_place/detail_place.def --settings flow/settings.tcl

# the project's own checks, the sign-off command and the flow through placement
SIGNOFF = signoff run signoff/$(TOP).toml -j $(THREADS)

.PHONY: ci model-check unit-check engine-check bench early
ci: model-check unit-check engine-check bench place check-floorplan early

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
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

early: $(FLOW_OUT)/detail_place/detail_place.def
	$(SIGNOFF) --early $(FLOW_OUT)/detail_place/detail_place.def --out build/signoff/early

.DELETE_ON_ERROR:

FORCE:
