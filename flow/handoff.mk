HANDOFF_OUT ?= build/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/steps
HANDOFF_CORNERS := slow typical fast
HANDOFF_RUN ?= the flow in $(FLOW_OUT) at commit $(shell git rev-parse --short HEAD)
BENCH_REPORT ?= build/signoff/$(TOP)/report.json
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
PIN_ORDER_DOC := doc/pin_order.inc
# the layout that the views are written from, the name of its sign-off figures, and the final DEF of an
# earlier release whose pins this one must keep (none for release 1.0)
HANDOFF_LAYOUT ?= $(FLOW_OUT)/eco/eco
HANDOFF_NAME ?= $(TOP)
HANDOFF_REFERENCE_DEF ?=

export HANDOFF_OUT HANDOFF_LAYOUT

CORNER_FILES = $(HANDOFF_OUT)/$(TOP)_$(1).lib $(HANDOFF_OUT)/$(TOP)_$(1)_clocks.txt \
  $(HANDOFF_OUT)/$(TOP)_func_$(1).sdc $(HANDOFF_OUT)/$(TOP)_shift_$(1).sdc
SLOW_EXTRAS := $(HANDOFF_OUT)/$(TOP).lef $(HANDOFF_OUT)/$(TOP).v $(HANDOFF_OUT)/$(TOP)_lvs.v
VIEW_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(call CORNER_FILES,$(corner))) $(SLOW_EXTRAS)
COPIED_FILES := $(HANDOFF_OUT)/$(TOP).gds $(HANDOFF_OUT)/$(TOP).spef $(HANDOFF_OUT)/$(TOP)_func.sdc \
  $(HANDOFF_OUT)/$(TOP)_shift.sdc
TOP_READ_CORNERS := slow fast
CHECK_REPORTS := $(HANDOFF_OUT)/check_views.rpt $(foreach corner,$(TOP_READ_CORNERS),$(HANDOFF_OUT)/top_read_$(corner).rpt)
HANDOFF_SPARES ?=
SPARE_FILES := $(if $(HANDOFF_SPARES),$(HANDOFF_OUT)/$(TOP)_spares.tsv $(HANDOFF_OUT)/check_spares.rpt)
PACKAGE_FILES := $(COPIED_FILES) $(VIEW_FILES) $(HANDOFF_OUT)/pin_order.csv $(HANDOFF_OUT)/pin_order.rst \
  $(HANDOFF_OUT)/update_cycles.tsv $(CHECK_REPORTS) $(SPARE_FILES)

.PHONY: pin-order-doc
views: $(VIEW_FILES)
handoff: $(HANDOFF_OUT)/manifest.tsv

# each file of the package notes the commit and the command that made it, which the manifest lists
made = @mkdir -p $(HANDOFF_WORK); commit="$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty)"; \
  for file in $(notdir $(1)); do printf '%s\t%s\n' "$$commit" '$(strip $(2))' > $(HANDOFF_WORK)/$$file.made; done

# copies of the final layout's files and of the constraints
$(HANDOFF_OUT)/$(TOP).gds $(HANDOFF_OUT)/$(TOP).spef: $(HANDOFF_OUT)/%: $(FINAL)/%
	@mkdir -p $(@D)
	cp $< $@
	$(call made,$@,cp $< $@)

# a speed grade's copy takes its core period as the default
SDC_COPY = $(if $(CORE_PERIOD_PS),sed -e "s/^set core_period 833\$$/set core_period $(CORE_PERIOD_PS)/" $< > $@,cp $< $@)
$(HANDOFF_OUT)/$(TOP)_func.sdc $(HANDOFF_OUT)/$(TOP)_shift.sdc: $(HANDOFF_OUT)/$(TOP)_%.sdc: sdc/%.sdc
	@mkdir -p $(@D)
	$(SDC_COPY)
	$(call made,$@,$(SDC_COPY))

# views of the final layout, one corner a session; the abstract and the netlists come with the slow one
$(HANDOFF_WORK)/view.sdc: $(SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(SDC) > $@

VIEWS_COMMAND = CORNER=$(1) HANDOFF_OUT=$(HANDOFF_OUT) $(LAYOUT) flow/views.tcl
define corner_views
$(call CORNER_FILES,$(1)) $(if $(filter slow,$(1)),$(SLOW_EXTRAS)) &: $(HANDOFF_LAYOUT).odb $(HANDOFF_LAYOUT).spef \
  $(HANDOFF_WORK)/view.sdc flow/views.tcl sdc/func.sdc sdc/shift.sdc $(FLOW_COMMON)
	$(call VIEWS_COMMAND,$(1)) > $(HANDOFF_WORK)/views_$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }
	$$(call made,$(call CORNER_FILES,$(1)) $(if $(filter slow,$(1)),$(SLOW_EXTRAS)),$(call VIEWS_COMMAND,$(1)))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_views,$(corner))))

# pin order from the final DEF, as a table in the package and in the integration notes
PIN_ORDER = python3 scripts/pin_order.py --def $(FINAL)/$(TOP).def --run "$(HANDOFF_RUN)" --csv $(HANDOFF_OUT)/pin_order.csv \
  --rst $(HANDOFF_OUT)/pin_order.rst
$(HANDOFF_OUT)/pin_order.csv $(HANDOFF_OUT)/pin_order.rst &: $(FINAL)/$(TOP).def scripts/pin_order.py
	@mkdir -p $(@D)
	$(PIN_ORDER)
	$(call made,$(HANDOFF_OUT)/pin_order.csv $(HANDOFF_OUT)/pin_order.rst,$(PIN_ORDER))

pin-order-doc: $(HANDOFF_OUT)/pin_order.rst
	cp $< $(PIN_ORDER_DOC)

# measured update cycles, from the last whole sign-off run, else from the recorded figures
UPDATE_CYCLES = python3 scripts/handoff_manifest.py cycles --report $(BENCH_REPORT) --recorded runs/signoff.csv \
  --name $(HANDOFF_NAME) --period-ps $(or $(CORE_PERIOD_PS),833) --out $(HANDOFF_OUT)/update_cycles.tsv
$(HANDOFF_OUT)/update_cycles.tsv: scripts/handoff_manifest.py runs/signoff.csv $(wildcard $(BENCH_REPORT))
	@mkdir -p $(@D)
	$(UPDATE_CYCLES)
	$(call made,$@,$(UPDATE_CYCLES))

# checks of the views against the layout, the specification's pin edges and the port budgets; the
# report is kept where the check fails
CHECK_VIEWS = $(HANDOFF_PYTHON) scripts/check_views.py --package $(HANDOFF_OUT) --top $(TOP) --def $(FINAL)/$(TOP).def \
  --doc $(PIN_ORDER_DOC) $(if $(HANDOFF_REFERENCE_DEF),--reference-def $(HANDOFF_REFERENCE_DEF)) \
  $(if $(CORE_PERIOD_PS),--core-period-ps $(CORE_PERIOD_PS))
$(HANDOFF_OUT)/check_views.rpt: $(VIEW_FILES) $(COPIED_FILES) $(HANDOFF_OUT)/pin_order.rst $(FINAL)/$(TOP).def \
  $(PIN_ORDER_DOC) scripts/check_views.py scripts/pin_order.py $(HANDOFF_REFERENCE_DEF)
	$(CHECK_VIEWS) > $(HANDOFF_WORK)/check_views.log 2>&1 || { cat $(HANDOFF_WORK)/check_views.log; exit 1; }
	cp $(HANDOFF_WORK)/check_views.log $@
	$(call made,$@,$(CHECK_VIEWS))

# a top of the block alone, read from the package as its owner would, one corner a session
TOP_READ_COMMAND = CORNER=$(1) HANDOFF_OUT=$(HANDOFF_OUT) $(LAYOUT) flow/top_read.tcl
$(HANDOFF_OUT)/top_read_%.rpt: $(HANDOFF_OUT)/check_views.rpt flow/top_read.tcl
	$(call TOP_READ_COMMAND,$*) > $(HANDOFF_WORK)/top_read_$*.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/top_read_$*.log; exit 1; }
	$(call made,$@,$(call TOP_READ_COMMAND,$*))

# spare cells for metal-only changes: their map from the final DEF, and the package's map checked against it
# (the pattern is double-quoted, because the made record holds the command in single quotes)
SPARE_MAP = python3 scripts/spare_map.py write --def $(FINAL)/$(TOP).def --pattern "$(CHECK_SPARES)" --run "$(HANDOFF_RUN)" \
  --out $(HANDOFF_OUT)/$(TOP)_spares.tsv
$(HANDOFF_OUT)/$(TOP)_spares.tsv: $(FINAL)/$(TOP).def scripts/spare_map.py
	@mkdir -p $(@D)
	$(SPARE_MAP)
	$(call made,$@,$(SPARE_MAP))

CHECK_SPARE_MAP = python3 scripts/spare_map.py check --def $(FINAL)/$(TOP).def --pattern "$(CHECK_SPARES)" \
  --map $(HANDOFF_OUT)/$(TOP)_spares.tsv --max-distance-um $(SPARE_DISTANCE_UM) --lef $(KIT_LEFS)
$(HANDOFF_OUT)/check_spares.rpt: $(HANDOFF_OUT)/$(TOP)_spares.tsv $(FINAL)/$(TOP).def scripts/spare_map.py
	@mkdir -p $(HANDOFF_WORK)
	$(CHECK_SPARE_MAP) > $(HANDOFF_WORK)/check_spares.log 2>&1 || { cat $(HANDOFF_WORK)/check_spares.log; exit 1; }
	cp $(HANDOFF_WORK)/check_spares.log $@
	$(call made,$@,$(CHECK_SPARE_MAP))

$(HANDOFF_OUT)/manifest.tsv: $(PACKAGE_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py manifest --package $(HANDOFF_OUT) --top $(TOP) --layout $(HANDOFF_LAYOUT).odb \
	  --gds-log $(dir $(HANDOFF_LAYOUT))gds.log --files $(notdir $(PACKAGE_FILES)) > $@.new
	mv $@.new $@

# each check of the package seen to fail on an edited copy of one of its inputs
.PHONY: handoff-bad-inputs
handoff-bad-inputs: $(HANDOFF_OUT)/manifest.tsv
	$(HANDOFF_PYTHON) tests/handoff/run_bad_inputs.py --package $(HANDOFF_OUT) --def $(FINAL)/$(TOP).def \
	  --doc $(PIN_ORDER_DOC) --report $(BENCH_REPORT) --layout '$(LAYOUT)' --python $(HANDOFF_PYTHON) \
	  $(if $(HANDOFF_REFERENCE_DEF),--reference-def $(HANDOFF_REFERENCE_DEF)) \
	  $(if $(CORE_PERIOD_PS),--core-period-ps $(CORE_PERIOD_PS)) \
	  $(if $(HANDOFF_SPARES),--spare-pattern "$(CHECK_SPARES)" --spare-distance-um $(SPARE_DISTANCE_UM) \
	    --spare-lef $(KIT_LEFS)) \
	  --out $(HANDOFF_WORK)/bad_inputs
