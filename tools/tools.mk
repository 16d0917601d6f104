# SYNTHESIS
# gatesyn runs tools/synth.tcl on the RTL that design.json lists, at a pinned thread count.
SYNTH_SCRIPT := $(MIMODET_ROOT)/tools/synth.tcl
SYNTH_RUN     = gatesyn $(SYNTH_SCRIPT)

# Writes the Tcl list of RTL sources that tools/synth.tcl reads.
define write_rtl_sources
	python3 -c 'import json, os, sys; \
	root, spec, sdc = sys.argv[1:4]; d = json.load(open(spec)); \
	q = lambda items: "{" + " ".join("{" + str(i) + "}" for i in items) + "}"; \
	print("set top", d["top"]); \
	print("set rtl_files", q(os.path.join(root, f) for f in d["files"])); \
	print("set include_dirs", q(os.path.join(root, f) for f in (d.get("inc") or []))); \
	print("set defines", q(d.get("defines") or [])); \
	print("set parameters", q(sys.argv[4:])); \
	print("set sdc_file", sdc); \
	print("set target_ps", round(1000 * d["clocks"][0]["target_ns"], 3))' $(MIMODET_ROOT) $(DESIGN_JSON) $(FLOW_SDC) $(SYNTH_PARAMETERS) > $(1)
endef

# LAYOUT
# laypnr runs the OpenROAD-flow-scripts stages (OPENROAD_EXE) and the flow's own Tcl scripts.
LAYOUT_EXE  ?= /usr/local/bin/laypnr
LAYOUT_RUN   = $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS)
# The flow's Makefile lists its steps as separate goals of one call, so it must run serially even
# under a parallel make, or a step starts before the one that it reads has finished.
LAYOUT_MAKE  = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(MIMODET_ROOT)/flow/config.mk \
               WORK_HOME=$(BUILD_DIR) \
               OPENROAD_EXE=$(LAYOUT_EXE) \
               NUM_CORES=$(FLOW_THREADS)

# REPAIR
# The router's own settings for the repair after the clock tree, and its routed repair, which
# stands in for the ECO's generic repair and routing.
export REPAIR_SETTINGS = $(MIMODET_ROOT)/tools/repair_settings.tcl
# Settings of the router's timer for the sessions that write timing views.
export TIMER_SETTINGS  = $(MIMODET_ROOT)/tools/timer_settings.tcl
export ECO_REPAIR      = $(MIMODET_ROOT)/tools/eco_repair.tcl

# PICTURES, CHECKS AND EXTRACTION
# Stock OpenROAD draws the pictures, runs the floorplan check on the DEF and extracts the views'
# parasitics as sign-off does.
VIEW_RUN = FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS)
