# HAND-OFF VIEWS
# GDS, abstract LEF, netlists, parasitics, timing models and standalone constraints of the final
# ECO'd layout, for a top that instantiates the block. Every view is written anew from the layout.
VIEWS_DIR     ?= $(MIMODET_ROOT)/build/views
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_LOGS     = $(VIEWS_DIR)/logs
VIEWS_ODB      = $(BUILD_DIR)/results/asap7/mimodet/eco/6_final.odb
VIEWS_SPEF     = $(VIEWS_DIR)/spef/mimodet_SS.spef
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift
VIEWS_STA      = sta -no_init -exit
VIEWS_TIMER    = sta -no_init -exit -threads $(FLOW_THREADS)

# Signals route on M1 to M7, and the grid's M9 straps are the supply pins.
VIEWS_OBSTRUCT := M1 M2 M3 M4 M5 M6 M7
VIEWS_STRAPS   := M9

# Ports that the functional mode gives no arc: scan_en and test_mode are held at 0, and rst_n
# has a one-period bound but no hold requirement.
VIEWS_NO_ARCS := scan_en test_mode
VIEWS_NO_HOLD := rst_n

# In the row each copy's chain inputs are driven by its west neighbour's outputs, not by the
# constraints' driving cell, so their arcs stay as the router writes them.
VIEWS_CHAIN_INPUTS := west_slot west_stall west_chunk west_scan

# Each step writes its own log, ending with its time, and shows the log's tail if it fails.
VIEWS_STEP = step() { name=$$1; shift; \
    /usr/bin/time -f "$$name: %e s, %M kB" env "$$@" > $(VIEWS_LOGS)/$$name.log 2>&1 \
        || { tail -20 $(VIEWS_LOGS)/$$name.log; echo "views: $$name failed"; return 1; }; \
    tail -1 $(VIEWS_LOGS)/$$name.log; }

.PHONY: views

views:
	for file in $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def $(VIEWS_ODB); do \
	    test -s $$file || { echo "views: missing $$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS) $(VIEWS_DIR)/lef $(VIEWS_DIR)/spef $(VIEWS_DIR)/lib $(VIEWS_DIR)/sdc

# GDS
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/mimodet.gds

# ABSTRACT AND NETLISTS
	@$(VIEWS_STEP); step layout ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	    $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/views_layout.tcl
	$(PYTHON) $(MIMODET_ROOT)/flow/views_lef.py $(VIEWS_WORK)/occupied.lef $(VIEWS_WORK)/detailed.lef \
	    $(VIEWS_DIR)/lef/mimodet.lef --obstruct $(VIEWS_OBSTRUCT) --straps $(VIEWS_STRAPS)

# PARASITICS
# The kit's extraction rules have one RC corner, so SS, TT and FF are one extraction under
# three names. The router's own extraction differs from sign-off's (tools/README.rst), so
# stock OpenROAD extracts the DEF as sign-off does.
	@$(VIEWS_STEP); step spef DEF=$(BUILD_DIR)/final.def SPEF=$(VIEWS_SPEF) $(VIEW_RUN) $(MIMODET_ROOT)/flow/views_spef.tcl
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/spef/mimodet_TT.spef
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/spef/mimodet_FF.spef

# CONSTRAINTS
# One session for each mode and corner, with that corner's libraries alone.
	@$(VIEWS_STEP); for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	    step sdc_$${mode}_$$corner ODB=$(VIEWS_ODB) SPEF=$(VIEWS_SPEF) CORNER=$$corner \
	        MODE_SDC=$(MIMODET_ROOT)/constraints/$$mode.sdc SDC_OUT=$(VIEWS_DIR)/sdc/mimodet_$${mode}_$$corner.sdc \
	        SDC_OUT_LIBERTY=$(VIEWS_WORK)/$${mode}_$${corner}_unclocked.sdc \
	        $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/views_sdc.tcl || exit 1; \
	done; done

# TIMING MODELS
# The router writes each input's arcs from an ideal edge at the pin, with the port net inside
# them, and ignores the driving cell of the constraints. A top then drives the pin as a lumped
# capacitance, which on a long port net reads up to 18 ps late at SS. Each input's setup and hold
# arcs therefore take the difference, in sign-off's timer, between the driving cell into the port
# net and the top's arrival and slew at the pin as an ideal edge.
	@$(VIEWS_STEP); for corner in $(VIEWS_CORNERS); do \
	    step liberty_$$corner ODB=$(VIEWS_ODB) SPEF=$(VIEWS_SPEF) CORNER=$$corner \
	        SDC=$(VIEWS_WORK)/func_$${corner}_unclocked.sdc LIBERTY=$(VIEWS_WORK)/written_$$corner.lib \
	        $(LAYOUT_RUN) $(MIMODET_ROOT)/flow/views_liberty.tcl || exit 1; \
	    step drive_$$corner CORNER=$$corner NETLIST=$(VIEWS_DIR)/mimodet.v LIBERTY=$(VIEWS_WORK)/written_$$corner.lib \
	        SDC=$(VIEWS_DIR)/sdc/mimodet_func_$$corner.sdc DRIVE=$(VIEWS_WORK)/drive_$$corner.tsv \
	        $(VIEWS_TIMER) $(MIMODET_ROOT)/flow/views_drive.tcl || exit 1; \
	    step boundary_$$corner CORNER=$$corner NETLIST=$(VIEWS_DIR)/mimodet.v SPEF=$(VIEWS_DIR)/spef/mimodet_$$corner.spef \
	        SDC=$(VIEWS_DIR)/sdc/mimodet_func_$$corner.sdc DRIVE=$(VIEWS_WORK)/drive_$$corner.tsv \
	        BOUNDARY=$(VIEWS_WORK)/boundary_$$corner.tsv $(VIEWS_TIMER) $(MIMODET_ROOT)/flow/views_boundary.tcl || exit 1; \
	    $(PYTHON) $(MIMODET_ROOT)/flow/views_boundary.py $(VIEWS_WORK)/written_$$corner.lib \
	        $(VIEWS_WORK)/boundary_$$corner.tsv $(VIEWS_DIR)/lib/mimodet_$$corner.lib \
	        --keep $(VIEWS_CHAIN_INPUTS) || exit 1; \
	done

# READ BACK
	@$(VIEWS_STEP); step check_lef LEF=$(VIEWS_DIR)/lef/mimodet.lef NETLIST=$(VIEWS_DIR)/mimodet.v \
	    OBSTRUCT="$(VIEWS_OBSTRUCT)" STRAPS="$(VIEWS_STRAPS)" $(VIEW_RUN) $(MIMODET_ROOT)/flow/views_lef_check.tcl
	@$(VIEWS_STEP); for corner in $(VIEWS_CORNERS); do \
	    step check_liberty_$$corner LIBERTY=$(VIEWS_DIR)/lib/mimodet_$$corner.lib \
	        NO_ARCS="$(VIEWS_NO_ARCS)" NO_HOLD="$(VIEWS_NO_HOLD)" $(VIEWS_STA) $(MIMODET_ROOT)/flow/views_liberty_check.tcl || exit 1; \
	    for mode in $(VIEWS_MODES); do \
	        step check_sdc_$${mode}_$$corner CORNER=$$corner NETLIST=$(VIEWS_DIR)/mimodet.v \
	            SDC=$(VIEWS_DIR)/sdc/mimodet_$${mode}_$$corner.sdc $(VIEWS_STA) $(MIMODET_ROOT)/flow/views_sdc_check.tcl || exit 1; \
	    done; \
	done
