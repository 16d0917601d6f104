export DESIGN_NAME     = mimodet
export DESIGN_NICKNAME = mimodet
export PLATFORM        = asap7

# NETLIST
# The synthesized netlist and its constraints are placed in the results folder by flow.mk.
# The flow unsets SDC_FILE after synthesis, so the clock tree step reads LAYOUT_SDC instead.
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE      = $(RESULTS_DIR)/1_2_yosys.sdc
export LAYOUT_SDC   ?= $(abspath $(dir $(DESIGN_CONFIG))/../constraints/layout.sdc)

# LIBRARIES
# LVT is the base flavour; RVT and SLVT serve repair. The SRAM has a typical view only.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SRAM_LEF        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# DON'T USE
# One list, in dont_use.cells, binds every stage that inserts or resizes cells. The platform sets
# this variable, so it is overridden here; the floorplan's own repair runs before any of the
# flow's set_dont_use calls, so dont_use.tcl applies the list ahead of it.
FLOW_DIR ?= $(abspath $(dir $(DESIGN_CONFIG)))
override export DONT_USE_CELLS = $(strip $(shell grep -v '^\#' $(FLOW_DIR)/dont_use.cells))
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl

# FLOORPLAN
# A first outline from the netlist; floorplan.tcl replaces it with the snapped 2:1 outline.
export CORE_UTILIZATION   = 63
export CORE_ASPECT_RATIO  = 0.5
export CORE_MARGIN        = 0
export MACRO_ROWS_HALO_X  = 2.0
export MACRO_ROWS_HALO_Y  = 2.0
export MACRO_PLACE_HALO   = 2.0 2.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_stage.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
# Signals stay on M1 to M7; M8 and M9 carry the power grid.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_post.tcl
export SKIP_REPORT_METRICS    = 0

# CLOCK TREE
# A tree of BUFx12-class buffers estimated on M5; port budgets follow the built tree, so the
# constraints are read again after it and timing is repaired there (cts_post.tcl).
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# TIMING REPAIR
# Times in ps. The hold margin covers the few ps by which sign-off's fast corner reads worse.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FILL
# Rows are filled after detailed routing, so only filler cells go in, of each Vt so that every
# implant gap closes: the platform's list also has decap cells, whose M1 can break spacing to the
# wires already there. The platform appends to the list, hence the override.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R \
                             FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# FINISH
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
