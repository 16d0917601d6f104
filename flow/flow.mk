MIMODET_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
DESIGN_JSON  ?= $(MIMODET_ROOT)/design.json
BUILD_DIR    ?= $(MIMODET_ROOT)/build/mimodet
FLOW_THREADS ?= 8
FLOW_SDC     ?= $(MIMODET_ROOT)/constraints/func.sdc

include $(MIMODET_ROOT)/tools/tools.mk

LAYOUT_RESULTS = $(BUILD_DIR)/results/asap7/mimodet/base
LAYOUT_LOGS    = $(BUILD_DIR)/logs/asap7/mimodet/base
RTL_FILES     := $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], f) for f in json.load(open(sys.argv[2]))["files"]))' $(MIMODET_ROOT) $(DESIGN_JSON) 2>/dev/null)
CONSTRAINTS   := $(wildcard $(MIMODET_ROOT)/constraints/*.sdc)
FLOORPLAN_SCRIPTS := $(addprefix $(MIMODET_ROOT)/flow/,config.mk floorplan_stage.tcl floorplan.tcl pins.tcl scan_swap.tcl tapcell.tcl pdn.tcl)
PLACE_SCRIPTS     := $(addprefix $(MIMODET_ROOT)/flow/,scan_stitch.tcl)

.PHONY: synth floorplan place place-report place-image check-floorplan

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(DESIGN_JSON) $(CONSTRAINTS) $(SYNTH_SCRIPT)
	mkdir -p $(BUILD_DIR)/synth
	$(call write_rtl_sources,$(BUILD_DIR)/synth/rtl_sources.tcl)
	/usr/bin/time -f 'synth: %e s, %M kB' $(SYNTH_RUN) $(BUILD_DIR)/synth/rtl_sources.tcl $(BUILD_DIR)/synth > $(BUILD_DIR)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/synth/synth.log; exit 1)
	cp $(BUILD_DIR)/synth/synth.v $@

# FLOORPLAN
# Outline, macros, keep-outs, pins and scan swap, then taps and the power grid; the database of
# each step stays in the results folder, and the DEF serves sign-off and pictures.
floorplan: $(BUILD_DIR)/2_floorplan.def

$(BUILD_DIR)/2_floorplan.def: $(BUILD_DIR)/synth.v $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(BUILD_DIR)/synth.v $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan
	ODB=$(LAYOUT_RESULTS)/2_floorplan.odb DEF=$@ $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/write_def.tcl

# PLACEMENT
# Global placement, scan stitching by place, repair and detailed placement.
place: $(BUILD_DIR)/3_place.def

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/2_floorplan.def $(PLACE_SCRIPTS)
	$(LAYOUT_MAKE) do-place
	ODB=$(LAYOUT_RESULTS)/3_place.odb DEF=$@ $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/write_def.tcl
	$(MAKE) -f $(MIMODET_ROOT)/flow/flow.mk place-report place-image check-floorplan

place-report:
	ODB=$(LAYOUT_RESULTS)/3_place.odb SDC=$(FLOW_SDC) $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/report_place.tcl \
	    | tee $(BUILD_DIR)/3_place_report.txt

place-image:
	DEF=$(BUILD_DIR)/3_place.def PNG=$(BUILD_DIR)/3_place.png $(VIEW_RUN) $(MIMODET_ROOT)/flow/save_image.tcl

check-floorplan:
	DEF=$(BUILD_DIR)/3_place.def FLOW_CONFIG=$(MIMODET_ROOT)/flow/config.mk $(VIEW_RUN) $(MIMODET_ROOT)/flow/check_floorplan.tcl
