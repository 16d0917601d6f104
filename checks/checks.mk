MIMODET_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR    ?= $(MIMODET_ROOT)/build/mimodet
DESIGN_JSON  ?= $(MIMODET_ROOT)/design.json
CHECK_DIR    ?= $(MIMODET_ROOT)/build/checks
CHECKS       := $(MIMODET_ROOT)/checks

# THREADS AND TIME
# Every check runs on 4 threads and is stopped after CHECK_TIMEOUT seconds, which counts as a failure.
CHECK_THREADS  := 4
CHECK_TIMEOUT  ?= 3600
CHECK_OPENROAD  = timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads $(CHECK_THREADS)
export CHECK_TIMEOUT

include $(MIMODET_ROOT)/tools/equivalence.mk
export SIM_RUN SIM_NETLIST_RUN

# LAYOUTS
# Utilisation is checked on the placed layout that CI builds, scan and the Vt share on the final
# one. The clock and the two copies need the tree and the extracted parasitics of the routed layout.
LAYOUT_RESULTS ?= $(BUILD_DIR)/results/asap7/mimodet/base
CHECK_LAYOUT   ?= $(BUILD_DIR)/3_place.def
FINAL_LAYOUT   ?= $(BUILD_DIR)/final.def
FINAL_SPEF     ?= $(BUILD_DIR)/results/asap7/mimodet/eco/6_final.spef
CLOCK_LAYOUT   ?= $(FINAL_LAYOUT)
CLOCK_SPEF     ?= $(FINAL_SPEF)
CLOCK_TREE_BUILT ?= 1

# Highest share of the outline taken by cells and SRAMs; the floorplan starts at 63%.
UTILISATION_LIMIT ?= 0.75

.PHONY: checks checks-routed check-dont-use check-scan-shift check-reset-x check-vt-share check-utilisation \
        check-insertion-delay check-port-skew check-flat-two-copy check-liberty-match check-liberty-match-mutant \
        check-row-drc check-row-drc-shifted

checks: check-reset-x check-utilisation
checks-routed: check-dont-use check-scan-shift check-vt-share check-insertion-delay check-port-skew check-flat-two-copy \
               check-liberty-match check-row-drc

# NETLISTS FROM THE LAYOUTS
define write_netlist
	mkdir -p $(dir $@)
	DEF=$< NETLIST=$@ $(CHECK_OPENROAD) $(CHECKS)/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)
endef

$(CHECK_DIR)/netlist/final.v: $(FINAL_LAYOUT) $(CHECKS)/write_netlist.tcl
	$(write_netlist)

# DON'T-USE CELLS
# No master of the flow's don't-use list may stand in the final layout, except the filler cells and
# the scan flops and clock gates that the scan swap and the RTL put in under the netlist's names.
DONT_USE_LIST ?= $(MIMODET_ROOT)/flow/dont_use.cells
check-dont-use:
	python3 $(CHECKS)/dont_use.py --list $(DONT_USE_LIST) --fill "$(FILL_CELLS)" --by-script "SDF* ICG*" \
	    --synth $(BUILD_DIR)/synth.v $(FINAL_LAYOUT)

# SCAN SHIFT
# The chains are shifted on the final netlist, with the tree, hold buffers and ECO in place.
check-scan-shift: $(CHECK_DIR)/netlist/final.v
	$(CHECKS)/scan_shift $< $(CHECK_DIR)/scan_shift

# RESET FROM X
# RESET_X_NETLIST adds a run of a synthesized netlist to that of the RTL.
RESET_X_NETLIST ?=
check-reset-x:
	$(CHECKS)/reset_x $(DESIGN_JSON) $(CHECK_DIR)/reset_x $(RESET_X_NETLIST)

# LAYOUT FIGURES
# Repair adds SLVT cells up to the last stage, so the share is judged on the final layout.
check-vt-share:
	DEF=$(FINAL_LAYOUT) $(CHECK_OPENROAD) $(CHECKS)/vt_share.tcl

check-utilisation:
	DEF=$(CHECK_LAYOUT) UTILISATION_LIMIT=$(UTILISATION_LIMIT) $(CHECK_OPENROAD) $(CHECKS)/utilisation.tcl

# CLOCK
check-insertion-delay:
	DEF=$(CLOCK_LAYOUT) SPEF=$(CLOCK_SPEF) CORNER=SS SDC=$(MIMODET_ROOT)/constraints/func.sdc \
	    CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) $(CHECK_OPENROAD) $(CHECKS)/insertion_delay.tcl

check-port-skew:
	failed=0; \
	for corner in SS FF; do \
	    DEF=$(CLOCK_LAYOUT) SPEF=$(CLOCK_SPEF) CORNER=$$corner SDC=$(MIMODET_ROOT)/constraints/func.sdc \
	        CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) $(CHECK_OPENROAD) $(CHECKS)/port_skew.tcl || failed=1; \
	done; \
	exit $$failed

# TWO ABUTTED COPIES
# The pair reads sign-off's own extraction of each corner. The router's SPEF put paths inside a
# copy up to 5 ps off sign-off's reading of the block (runs/flat_timing.rst).
SIGNOFF_OUT ?= $(abspath $(BUILD_DIR)/../signoff/mimodet)
SIGNOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

check-flat-two-copy: $(CHECK_DIR)/netlist/final.v
	TIMER="timeout $(CHECK_TIMEOUT) $(FLAT_TIMING_RUN)" $(CHECKS)/flat_two_copy $< $(SIGNOFF_SPEF_DIR) $(CHECK_DIR)/flat_two_copy

# TIMING MODELS AGAINST THE FLAT PAIR
# The pair is timed at each corner from the block's hand-off views, once flat and once with each
# copy as its timing model, and every port figure must agree to within LIBERTY_MATCH_LIMIT ps.
# A % in a path stands for the corner.
VIEWS_DIR             ?= $(MIMODET_ROOT)/build/views
LIBERTY_MATCH_NETLIST ?= $(VIEWS_DIR)/mimodet.v
LIBERTY_MATCH_SPEF    ?= $(VIEWS_DIR)/spef/mimodet_%.spef
LIBERTY_MATCH_LIB     ?= $(VIEWS_DIR)/lib/mimodet_%.lib
LIBERTY_MATCH_DIR     ?= $(CHECK_DIR)/liberty_match
LIBERTY_MATCH_LIMIT   ?= 10
LIBERTY_MATCH_CORNERS ?= SS TT FF
LIBERTY_MATCH_RUN      = TIMER="timeout $(CHECK_TIMEOUT) $(FLAT_TIMING_RUN)" LIMIT=$(LIBERTY_MATCH_LIMIT) \
                         $(CHECKS)/liberty_match $(LIBERTY_MATCH_NETLIST) '$(LIBERTY_MATCH_SPEF)'

check-liberty-match:
	CORNERS="$(LIBERTY_MATCH_CORNERS)" $(LIBERTY_MATCH_RUN) '$(LIBERTY_MATCH_LIB)' $(LIBERTY_MATCH_DIR)

# The check must fail on a model whose setup arc on west_slot is moved by 15 ps at SS, and against
# the model as written only that pin's figures may move. The flat figures of the last
# check-liberty-match are reused where they exist.
LIBERTY_MUTANT_DIR = $(LIBERTY_MATCH_DIR)/mutant
LIBERTY_MUTANT_LIB = $(subst %,SS,$(LIBERTY_MATCH_LIB))

check-liberty-match-mutant:
	mkdir -p $(LIBERTY_MUTANT_DIR)
	python3 $(CHECKS)/liberty_mutate.py $(LIBERTY_MUTANT_LIB) $(LIBERTY_MUTANT_DIR)/mimodet_SS.lib \
	    --pin west_slot --type setup_rising --shift 15
	if [ -s $(LIBERTY_MATCH_DIR)/flat.SS.tsv ]; then cp $(LIBERTY_MATCH_DIR)/flat.SS.tsv $(LIBERTY_MUTANT_DIR)/; fi
	if CORNERS=SS REUSE_FLAT=1 $(LIBERTY_MATCH_RUN) '$(LIBERTY_MUTANT_DIR)/mimodet_%.lib' $(LIBERTY_MUTANT_DIR) \
	    > $(LIBERTY_MUTANT_DIR)/check.log 2>&1; then \
	    echo "check-liberty-match-mutant: FAIL: the check passed a model with a moved arc"; exit 1; \
	fi
	grep -E "west_slot|FAIL" $(LIBERTY_MUTANT_DIR)/check.log
	VIEW=model CORNER=SS LIBERTY=$(LIBERTY_MUTANT_LIB) PAIR=$(LIBERTY_MUTANT_DIR)/pair.v FIGURES=$(LIBERTY_MUTANT_DIR)/written.SS.tsv \
	    timeout $(CHECK_TIMEOUT) $(FLAT_TIMING_RUN) $(CHECKS)/liberty_match.tcl > $(LIBERTY_MUTANT_DIR)/written.SS.log 2>&1
	if python3 $(CHECKS)/liberty_compare.py $(LIBERTY_MUTANT_DIR)/written.SS.tsv $(LIBERTY_MUTANT_DIR)/model.SS.tsv \
	    --corner SS --limit $(LIBERTY_MATCH_LIMIT) --names written,moved > $(LIBERTY_MUTANT_DIR)/against_written.log; then \
	    echo "check-liberty-match-mutant: FAIL: the moved arc changed no figure"; exit 1; \
	fi
	cat $(LIBERTY_MUTANT_DIR)/against_written.log
	if grep -E ": (input|output|abut|through)" $(LIBERTY_MUTANT_DIR)/against_written.log | grep -v west_slot; then \
	    echo "check-liberty-match-mutant: FAIL: figures of other pins moved"; exit 1; \
	fi
	echo "check-liberty-match-mutant: PASS, the check failed on the moved arc alone"

# DRC ACROSS THE ABUTMENT
# The kit's deck runs on a strip ROW_DRC_STRIP um either side of the shared edge of two abutted
# copies, over the full height, and on the same strip of each copy alone. Any marker of the pair
# that neither copy has alone fails the check.
ROW_DRC_GDS     ?= $(BUILD_DIR)/final.gds
ROW_DRC_DIR     ?= $(CHECK_DIR)/row_drc
ROW_DRC_STRIP   ?= 10

# The pair's strip took 39 minutes on 2 threads on a loaded machine, so each run of the deck is
# allowed 90.
ROW_DRC_TIMEOUT ?= 5400
ROW_DRC_RUN      = FLOW_HOME=$(FLOW_HOME) python3 $(CHECKS)/row_drc.py $(ROW_DRC_GDS) --strip $(ROW_DRC_STRIP) \
                   --threads $(CHECK_THREADS) --timeout $(ROW_DRC_TIMEOUT)

check-row-drc:
	$(ROW_DRC_RUN) $(ROW_DRC_DIR)

# The check must fail on a pair whose second copy stands 20 nm west of the abutment, and fail by
# added markers (exit status 1), not by a run that broke.
check-row-drc-shifted:
	$(ROW_DRC_RUN) $(ROW_DRC_DIR)/shifted --shift -0.020; status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "check-row-drc-shifted: FAIL: the check ended with $$status on the shifted pair, not with added markers"; exit 1; \
	fi; \
	echo "check-row-drc-shifted: PASS, the check failed on the shifted pair"
