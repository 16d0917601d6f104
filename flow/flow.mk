MIMODET_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
DESIGN_JSON  ?= $(MIMODET_ROOT)/design.json
BUILD_DIR    ?= $(MIMODET_ROOT)/build/mimodet
FLOW_THREADS ?= 8
FILL_CELLS   ?= FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
                FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
FLOW_SDC     ?= $(MIMODET_ROOT)/constraints/func.sdc
LAYOUT_SDC   ?= $(MIMODET_ROOT)/constraints/layout.sdc
export LAYOUT_SDC
# The one don't-use list, for synthesis and the flow's own scripts (the layout flow reads it in config.mk).
export DONT_USE_CELLS := $(strip $(shell grep -v '^\#' $(MIMODET_ROOT)/flow/dont_use.cells))

include $(MIMODET_ROOT)/tools/tools.mk

LAYOUT_RESULTS = $(BUILD_DIR)/results/asap7/mimodet/base
LAYOUT_LOGS    = $(BUILD_DIR)/logs/asap7/mimodet/base
RTL_FILES     := $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], f) for f in json.load(open(sys.argv[2]))["files"]))' $(MIMODET_ROOT) $(DESIGN_JSON) 2>/dev/null)
CONSTRAINTS   := $(wildcard $(MIMODET_ROOT)/constraints/*.sdc)
SYNTH_CONSTRAINTS := $(FLOW_SDC) $(MIMODET_ROOT)/constraints/interface.sdc
flow_files         = $(addprefix $(MIMODET_ROOT)/flow/,$(1))

.PHONY: synth floorplan place place-report place-image check-floorplan cts route final eco \
        stage-report route-image FORCE

# STAGE STAMPS
# A stage reruns when the content of its inputs changes and never on file dates alone, because git
# dates every file anew at checkout. Its stamp lists the hashes of its files, the values of its make
# variables and the config.mk lines that the stock flow lets that stage see, and is rewritten only
# when this list changes. The previous stage's output is hashed after that stage has run, and a
# rerun that writes the same DEF leaves the next stage alone. That DEF is then newer than its hash,
# and make -n lists the later stages although make itself stops at the hash.
STAMP_DIR        = $(BUILD_DIR)/stamps
LAYOUT_VARIABLES = FLOW_HOME LAYOUT_EXE FLOW_THREADS

stage_inputs = cd $(MIMODET_ROOT) && sha256sum $(patsubst $(MIMODET_ROOT)/%,%,$($(1)_files)) \
    && printf '%s\n' $(foreach name,$($(1)_variables),'$(name)=$($(name))') \
    $(if $($(1)_flow_stages),&& python3 flow/stage_settings.py flow/config.mk $(FLOW_HOME)/scripts/variables.yaml $($(1)_flow_stages))

# A stamp is compared only when make reaches it, so other targets do not pay for the hashes.
.SECONDEXPANSION:
$(STAMP_DIR)/%.inputs: $$(if $$(shell ($$(call stage_inputs,$$*) || echo failed) 2>/dev/null | cmp -s - $$@ || echo changed),FORCE)
	mkdir -p $(@D)
	($(call stage_inputs,$*)) > $@.new
	if [ -f $@ ]; then diff $@ $@.new; fi; mv $@.new $@

$(STAMP_DIR)/%.sha256: $(BUILD_DIR)/%
	mkdir -p $(@D)
	sha256sum < $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
synth_files     = $(RTL_FILES) $(DESIGN_JSON) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPT) $(MIMODET_ROOT)/flow/dont_use.cells
synth_variables = SYNTH_PARAMETERS

synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth.inputs
	mkdir -p $(BUILD_DIR)/synth
	$(call write_rtl_sources,$(BUILD_DIR)/synth/rtl_sources.tcl)
	/usr/bin/time -f 'synth: %e s, %M kB' $(SYNTH_RUN) $(BUILD_DIR)/synth/rtl_sources.tcl $(BUILD_DIR)/synth > $(BUILD_DIR)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/synth/synth.log; exit 1)
	cp $(BUILD_DIR)/synth/synth.v $@

# FLOORPLAN
# Outline, macros, keep-outs, pins and scan swap, then taps and the power grid; the database of
# each step stays in the results folder, and the DEF serves sign-off and pictures.
floorplan_files       = $(call flow_files,dont_use.cells dont_use.tcl floorplan_stage.tcl floorplan.tcl pins.tcl pin_order.tcl \
                        scan_swap.tcl tapcell.tcl pdn.tcl write_def.tcl) $(CONSTRAINTS) $(REPAIR_SETTINGS) \
                        $(MIMODET_ROOT)/signoff/mimodet.limits.toml
floorplan_variables   = $(LAYOUT_VARIABLES)
floorplan_flow_stages = synth floorplan

floorplan: $(BUILD_DIR)/2_floorplan.def

$(BUILD_DIR)/2_floorplan.def: $(STAMP_DIR)/floorplan.inputs $(STAMP_DIR)/synth.v.sha256
	mkdir -p $(LAYOUT_RESULTS)
	cp $(BUILD_DIR)/synth.v $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(LAYOUT_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan
	ODB=$(LAYOUT_RESULTS)/2_floorplan.odb DEF=$@ $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/write_def.tcl

# PLACEMENT
# Global placement, scan stitching by place, repair and detailed placement.
place_files       = $(call flow_files,dont_use.cells place_pre.tcl place_post.tcl scan_stitch.tcl write_def.tcl report_place.tcl save_image.tcl \
                    read_layout.tcl check_floorplan.tcl pin_order.tcl) $(LAYOUT_SDC)
place_variables   = $(LAYOUT_VARIABLES)
place_flow_stages = place

place: $(BUILD_DIR)/3_place.def

$(BUILD_DIR)/3_place.def: $(STAMP_DIR)/place.inputs $(STAMP_DIR)/2_floorplan.def.sha256
	$(LAYOUT_MAKE) do-place
	ODB=$(LAYOUT_RESULTS)/3_place.odb DEF=$@ $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/write_def.tcl
	$(MAKE) -f $(MIMODET_ROOT)/flow/flow.mk place-report place-image check-floorplan

place-report:
	ODB=$(LAYOUT_RESULTS)/3_place.odb SDC=$(LAYOUT_SDC) $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/report_place.tcl \
	    | tee $(BUILD_DIR)/3_place_report.txt

place-image:
	DEF=$(BUILD_DIR)/3_place.def PNG=$(BUILD_DIR)/3_place.png $(VIEW_RUN) $(MIMODET_ROOT)/flow/save_image.tcl

check-floorplan:
	DEF=$(BUILD_DIR)/3_place.def FLOW_CONFIG=$(MIMODET_ROOT)/flow/config.mk $(VIEW_RUN) $(MIMODET_ROOT)/flow/check_floorplan.tcl

# CLOCK TREE
# The tree, the SRAM clocks and timing repair against the tree's own port budgets.
cts_files       = $(call flow_files,dont_use.cells cts_pre.tcl cts_post.tcl lockup_clock.tcl write_def.tcl report_stage.tcl) $(LAYOUT_SDC)
cts_variables   = $(LAYOUT_VARIABLES)
cts_flow_stages = cts

cts: $(BUILD_DIR)/4_cts.def

$(BUILD_DIR)/4_cts.def: $(STAMP_DIR)/cts.inputs $(STAMP_DIR)/3_place.def.sha256
	$(LAYOUT_MAKE) do-cts
	ODB=$(LAYOUT_RESULTS)/4_cts.odb DEF=$@ $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/write_def.tcl
	$(MAKE) -f $(MIMODET_ROOT)/flow/flow.mk stage-report STAGE=4_cts PARASITICS=placement

# ROUTING
# Global route with repair, detailed route on M1 to M7 with antenna repair, then filler cells.
route_files       = $(call flow_files,dont_use.cells write_def.tcl report_stage.tcl) $(LAYOUT_SDC)
route_variables   = $(LAYOUT_VARIABLES)
route_flow_stages = grt route

route: $(BUILD_DIR)/5_route.def

$(BUILD_DIR)/5_route.def: $(STAMP_DIR)/route.inputs $(STAMP_DIR)/4_cts.def.sha256
	$(LAYOUT_MAKE) do-route
	ODB=$(LAYOUT_RESULTS)/5_route.odb DEF=$@ $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/write_def.tcl
	$(MAKE) -f $(MIMODET_ROOT)/flow/flow.mk stage-report STAGE=5_route PARASITICS=extraction

# FINAL
# The final report, the GDS merged with the platform's layer map, and the picture.
final_files       = $(call flow_files,dont_use.cells final_pre.tcl save_route_image.tcl read_layout.tcl)
final_variables   = $(LAYOUT_VARIABLES)
final_flow_stages = final

final: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/final.gds: $(STAMP_DIR)/final.inputs $(STAMP_DIR)/5_route.def.sha256
	$(LAYOUT_MAKE) do-finish do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $(BUILD_DIR)/final.def
	cp $(LAYOUT_RESULTS)/6_final.gds $@
	$(MAKE) -f $(MIMODET_ROOT)/flow/flow.mk route-image

# ECO
# Repairs what the routed design still misses, routes the change and streams it again. The
# result is a layout variant of its own, whose final step and GDS merge are the flow's.
ECO_RESULTS = $(BUILD_DIR)/results/asap7/mimodet/eco

eco_files       = $(call flow_files,dont_use.cells dont_use.tcl eco.tcl vt_recover.tcl save_route_image.tcl read_layout.tcl) $(ECO_REPAIR)
eco_variables   = $(LAYOUT_VARIABLES) FILL_CELLS
eco_flow_stages = final

eco: $(BUILD_DIR)/eco.done

# The final stage writes the layout before the ECO into final.def and final.gds, and the ECO
# therefore also reruns whenever final.gds is newer than its last run.
$(BUILD_DIR)/eco.done: $(STAMP_DIR)/eco.inputs $(BUILD_DIR)/final.gds
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	ODB_IN=$(LAYOUT_RESULTS)/6_final.odb SDC_IN=$(LAYOUT_RESULTS)/6_final.sdc FILL_CELLS="$(FILL_CELLS)" \
	    ODB_OUT=$(ECO_RESULTS)/6_1_fill.odb SDC_OUT=$(ECO_RESULTS)/6_1_fill.sdc \
	    $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/eco.tcl > $(LAYOUT_LOGS)/7_eco.log 2>&1 \
	    || (tail -30 $(LAYOUT_LOGS)/7_eco.log; exit 1)
	$(LAYOUT_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(BUILD_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(BUILD_DIR)/final.gds
	$(MAKE) -f $(MIMODET_ROOT)/flow/flow.mk route-image
	touch $@

# STAGE REPORTS
stage-report:
	ODB=$(LAYOUT_RESULTS)/$(STAGE).odb SDC=$(LAYOUT_RESULTS)/$(STAGE).sdc PARASITICS=$(PARASITICS) \
	    $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/report_stage.tcl | tee $(BUILD_DIR)/$(STAGE)_report.txt

route-image:
	DEF=$(BUILD_DIR)/final.def PNG=$(BUILD_DIR)/final.png $(VIEW_RUN) $(MIMODET_ROOT)/flow/save_route_image.tcl
