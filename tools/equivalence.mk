# SIMULATION FOR THE CHECKS
# Poppy runs the checks' testbenches in four states; netlists take the kit's cell models without
# their specify blocks.
SIM_RUN         = poppy sim --threads $(CHECK_THREADS)
SIM_NETLIST_RUN = poppy sim --threads $(CHECK_THREADS) -nospecify

# FLAT TIMING OF TWO COPIES
# OpenSTA times the pair as sign-off times the block. laypnr took seconds a session, but by default
# it adds a delay of its own where a gate's inputs switch together, which put FAx1 carry arcs up
# to 8 ps over the Liberty tables (Tools, Notes). sta takes about five minutes a session.
FLAT_TIMING_RUN = sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

# EQUIVALENCE
# eqcheck proves the last netlist of the flow equal to the RTL, with scan_en held at 0: the ECO'd
# final layout, after scan stitching, the tree, every repair, the Vt recovery and the ECO. It refuses
# paths through the build link, so tools/equivalence.sh resolves its folder first.
EQUIV_LAYOUT ?= $(BUILD_DIR)/final.def
EQUIV_DIR    ?= $(CHECK_DIR)/equivalence
EQUIV_BUDGET ?= 3600
EQUIV_HINTS  ?= $(BUILD_DIR)/synth/stages

.PHONY: equivalence

equivalence: $(EQUIV_LAYOUT) $(DESIGN_JSON)
	mkdir -p $(EQUIV_DIR)
	DEF=$(EQUIV_LAYOUT) NETLIST=$(EQUIV_DIR)/layout.v $(CHECK_OPENROAD) $(MIMODET_ROOT)/checks/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || (tail -5 $(EQUIV_DIR)/netlist.log; exit 1)
	EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_THREADS=$(CHECK_THREADS) EQUIV_HINTS=$(EQUIV_HINTS) \
	    $(MIMODET_ROOT)/tools/equivalence.sh $(DESIGN_JSON) $(EQUIV_DIR)/layout.v $(EQUIV_DIR)
