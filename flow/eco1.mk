# release 1.1: the layout ECO on the final layout of release 1.0
ECO1_OUT ?= build/eco1
ECO1_STAGE := $(ECO1_OUT)/layout
ECO1_LAYOUT := $(ECO1_STAGE)/layout
ECO1_FINAL := $(ECO1_OUT)/final
ECO1_CHANGED := eco/changed_registers.txt
ECO1_LIBERTY := $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
  OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))
ECO1_INPUTS := $(FLOW_OUT)/eco/eco.odb $(SYNTH_OUT)/$(TOP).v $(ECO1_OUT)/synth/$(TOP).v

$(ECO1_STAGE)/inputs.sha: FORCE $(ECO1_INPUTS)
	$(call stamp,scripts/eco_cones.py scripts/netlist.py flow/eco1.tcl flow/eco1_edit.tcl flow/eco1_picture.tcl \
	  flow/clock_report.tcl flow/picture.tcl flow/gds.py $(FLOW_COMMON) $(ECO1_CHANGED) $(ECO1_INPUTS),)

# the cones, the layout stage on the released layout, its clock reports, pictures and GDS
$(ECO1_LAYOUT).odb: $(ECO1_STAGE)/inputs.sha
	python3 scripts/eco_cones.py --old $(SYNTH_OUT)/$(TOP).v --new $(ECO1_OUT)/synth/$(TOP).v \
	  --changed $(ECO1_CHANGED) --lef $(KIT_LEFS) --liberty $(ECO1_LIBERTY) --out $(@D) > $(@D)/cones.log 2>&1 \
	  || { cat $(@D)/cones.log; exit 1; }
	ECO1_OUT=$(ECO1_OUT) ECO1_PATCH=$(@D)/patch.tcl $(LAYOUT) flow/eco1.tcl > $(@D)/layout.log 2>&1 \
	  || { tail -n 20 $(@D)/layout.log; exit 1; }
	for corner in slow fast; do FLOW_OUT=$(ECO1_OUT) STAGE=layout CORNER=$$corner $(LAYOUT) flow/clock_report.tcl \
	  > $(@D)/clock_$$corner.log 2>&1 || { tail -n 20 $(@D)/clock_$$corner.log; exit 1; }; done
	FLOW_OUT=$(ECO1_OUT) STAGE=layout $(PICTURE) > $(@D)/picture.log 2>&1
	ECO1_OUT=$(ECO1_OUT) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -gui -exit \
	  flow/eco1_picture.tcl > $(@D)/changed_area.log 2>&1 || { tail -n 20 $(@D)/changed_area.log; exit 1; }
	$(STREAM) -rd design=$(@D)/layout.def -rd out=$(@D)/layout.gds -r flow/gds.py > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; exit 1; }

$(ECO1_FINAL)/$(TOP).%: $(ECO1_LAYOUT).odb
	@mkdir -p $(@D)
	cp $(ECO1_LAYOUT).$* $@

.PHONY: eco1-layout eco1-final
eco1-layout: $(ECO1_LAYOUT).odb
eco1-final: $(ECO1_FINAL)/$(TOP).def $(ECO1_FINAL)/$(TOP).gds $(ECO1_FINAL)/$(TOP).v $(ECO1_FINAL)/$(TOP).spef
