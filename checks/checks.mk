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
CHECK_STA       = timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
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

.PHONY: area-account check-unit-tests check-unit-tests-mutant checks checks-routed check-dont-use check-scan-shift check-reset-x check-lane-gates check-lane-gates-mutant \
        check-vt-share check-utilisation check-insertion-delay check-port-skew check-flat-two-copy check-liberty-match \
        check-liberty-match-mutant check-port-registers check-lef-gds check-lef-gds-mutant check-row-grid \
        check-row-grid-cases check-row-drc check-row-drc-shifted check-standalone-sdc

checks: check-reset-x check-lane-gates check-unit-tests check-utilisation check-row-grid-cases
# Every routed check but the two copies, which read sign-off's own extraction.
CHECKS_ROUTED_LAYOUT := check-dont-use check-port-registers check-row-grid check-scan-shift check-vt-share \
                        check-insertion-delay check-port-skew check-liberty-match check-lef-gds check-standalone-sdc \
                        check-row-drc
checks-routed: $(CHECKS_ROUTED_LAYOUT) check-flat-two-copy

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

# LANE CLOCK GATES
# Every run of the top-level testbench on the RTL, with the lane gate rule bound into mimodet. The
# second target runs them on a copy of ctrl whose lane count never reaches zero, and passes only if
# each run fails on the rule.
check-lane-gates:
	$(CHECKS)/lane_gates $(DESIGN_JSON) $(CHECK_DIR)/lane_gates

check-lane-gates-mutant:
	$(CHECKS)/lane_gates --mutant $(DESIGN_JSON) $(CHECK_DIR)/lane_gates_mutant

# LAYOUT FIGURES
# Repair adds SLVT cells up to the last stage, so the share is judged on the final layout.
check-vt-share:
	DEF=$(FINAL_LAYOUT) $(CHECK_OPENROAD) $(CHECKS)/vt_share.tcl

check-utilisation:
	DEF=$(CHECK_LAYOUT) UTILISATION_LIMIT=$(UTILISATION_LIMIT) $(CHECK_OPENROAD) $(CHECKS)/utilisation.tcl

# UNIT TESTBENCHES
# Every testbench of tests/units in the simulator, on vectors that the model writes. The mutant
# target spoils one expected result of rotate and passes only if the run fails.
check-unit-tests:
	$(CHECKS)/unit_tests $(CHECK_DIR)/unit_tests

check-unit-tests-mutant:
	if CORRUPT=rotate $(CHECKS)/unit_tests $(CHECK_DIR)/unit_tests_mutant > $(CHECK_DIR)/unit_tests_mutant.log 2>&1; then \
	    echo "check-unit-tests-mutant: FAIL, the spoiled rotate result passed"; exit 1; \
	fi; \
	grep "rotate: FAIL" $(CHECK_DIR)/unit_tests_mutant.log > /dev/null \
	    || { echo "check-unit-tests-mutant: FAIL, the run failed elsewhere (see $(CHECK_DIR)/unit_tests_mutant.log)"; exit 1; }; \
	echo "check-unit-tests-mutant: PASS, the spoiled rotate result failed"

# AREA ACCOUNT
# Cells of the synthesized and the final netlist by unit and kind, and what the layout added by cause
# (runs/area_recovery.rst).
area-account: $(BUILD_DIR)/synth.v
	mkdir -p $(CHECK_DIR)
	python3 $(CHECKS)/area_account.py $(BUILD_DIR)/synth.v > $(CHECK_DIR)/area_synth.txt
	python3 $(CHECKS)/area_account.py --layout $(LAYOUT_RESULTS)/../eco/6_final.v > $(CHECK_DIR)/area_final.txt
	cat $(CHECK_DIR)/area_synth.txt $(CHECK_DIR)/area_final.txt

# PORT REGISTERS
# Each port's first or last register lies within PORT_REACH_UM of its pin.
PORT_REACH_UM ?= 15
check-port-registers:
	DEF=$(FINAL_LAYOUT) PORT_REACH_UM=$(PORT_REACH_UM) $(CHECK_OPENROAD) $(CHECKS)/port_registers.tcl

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

# ROW GRID
# Four copies abut in one row, so the final layout must tile: a width that the site and every x track
# pitch divide, supply straps that the next copy continues, signal pins on their tracks, east pins on
# their west twin's track and clk on the M5 track nearest the south centre.
ROW_GRID_LAYOUT   ?= $(FINAL_LAYOUT)
ROW_GRID_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ROW_GRID_CASES    ?= $(MIMODET_ROOT)/tests/cases/row_grid
ROW_GRID_DIR      ?= $(CHECK_DIR)/row_grid
ROW_GRID           = timeout $(CHECK_TIMEOUT) python3 $(CHECKS)/row_grid.py --tech-lef $(ROW_GRID_TECH_LEF)

check-row-grid:
	$(ROW_GRID) $(ROW_GRID_LAYOUT)

# The good case must pass. The bad case must fail the four rules that its edits break, and the good
# case widened by one site must fail the width.
check-row-grid-cases:
	mkdir -p $(ROW_GRID_DIR)
	$(ROW_GRID) $(ROW_GRID_CASES)/good.def
	sed 's/^DIEAREA ( 0 0 ) ( 371520 /DIEAREA ( 0 0 ) ( 371574 /' $(ROW_GRID_CASES)/good.def > $(ROW_GRID_DIR)/wide.def
	failed=0; \
	for case in bad:straps,tracks,twins,clock wide:width; do \
	    name=$${case%%:*}; \
	    def=$(ROW_GRID_CASES)/$$name.def; test -s $$def || def=$(ROW_GRID_DIR)/$$name.def; \
	    if $(ROW_GRID) $$def > $(ROW_GRID_DIR)/$$name.log; then \
	        echo "check-row-grid-cases: FAIL: the check passed $$name.def"; failed=1; \
	    fi; \
	    grep -E "^[a-z]+ +(PASS|FAIL)|ERROR" $(ROW_GRID_DIR)/$$name.log; \
	    for rule in $$(echo $${case#*:} | tr , ' '); do \
	        grep -Eq "^$$rule +FAIL" $(ROW_GRID_DIR)/$$name.log || { echo "check-row-grid-cases: FAIL: $$name.def passed $$rule"; failed=1; }; \
	    done; \
	done; \
	test $$failed -eq 0 && echo "check-row-grid-cases: PASS, the check failed each bad case on its rules"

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

# ABSTRACT AGAINST GDS
# Every pin rect of the hand-off LEF must be a pin shape of its net in the GDS, on drawn metal and
# under a label of its name, and every pin shape and label of the GDS must be in the LEF. The
# supplies are compared on the strap layers only, because the abstract leaves out their rails.
LEF_GDS_LEF    ?= $(VIEWS_DIR)/lef/mimodet.lef
LEF_GDS_GDS    ?= $(VIEWS_DIR)/mimodet.gds
LEF_GDS_TECH   ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
LEF_GDS_STRAPS ?= $(VIEWS_STRAPS)
LEF_GDS_RUN     = timeout $(CHECK_TIMEOUT) python3 $(CHECKS)/lef_gds.py

check-lef-gds:
	$(LEF_GDS_RUN) $(LEF_GDS_LEF) --gds $(LEF_GDS_GDS) --tech $(LEF_GDS_TECH) --straps $(LEF_GDS_STRAPS)

# The check must fail on a copy of the LEF with chan_tdata[5] one M5 track east, dec_tdata[3]
# renamed and west_scan[3] left out, and on those pins alone.
LEF_MUTANT_DIR  = $(CHECK_DIR)/lef_gds
LEF_MUTANT_PINS = chan_tdata[5] dec_tdata[3] dec_tdata[24] west_scan[3]

check-lef-gds-mutant:
	mkdir -p $(LEF_MUTANT_DIR)
	python3 $(CHECKS)/lef_mutate.py $(LEF_GDS_LEF) $(LEF_MUTANT_DIR)/mimodet.lef \
	    --move 'chan_tdata[5]' 0.048 0 --rename 'dec_tdata[3]' 'dec_tdata[24]' --drop 'west_scan[3]'
	if $(LEF_GDS_RUN) $(LEF_MUTANT_DIR)/mimodet.lef --gds $(LEF_GDS_GDS) --tech $(LEF_GDS_TECH) \
	    --straps $(LEF_GDS_STRAPS) > $(LEF_MUTANT_DIR)/check.log 2>&1; then \
	    cat $(LEF_MUTANT_DIR)/check.log; echo "check-lef-gds-mutant: FAIL: the check passed a damaged LEF"; exit 1; \
	fi
	cat $(LEF_MUTANT_DIR)/check.log
	grep -q "^lef_gds: FAIL: [0-9]* differences" $(LEF_MUTANT_DIR)/check.log \
	    || { echo "check-lef-gds-mutant: FAIL: the check stopped before comparing"; exit 1; }
	for pin in $(foreach pin,$(LEF_MUTANT_PINS),'$(pin)'); do \
	    grep -qF "lef_gds: $$pin: " $(LEF_MUTANT_DIR)/check.log \
	        || { echo "check-lef-gds-mutant: FAIL: no difference reported on $$pin"; exit 1; }; \
	done
	if grep "^lef_gds: [^ ]*: " $(LEF_MUTANT_DIR)/check.log | grep -v "^lef_gds: FAIL: " \
	    | grep -vF $(foreach pin,$(LEF_MUTANT_PINS),-e 'lef_gds: $(pin): '); then \
	    echo "check-lef-gds-mutant: FAIL: differences on other pins"; exit 1; \
	fi
	echo "check-lef-gds-mutant: PASS, the check failed on the damaged pins alone"

# DRC ACROSS THE ABUTMENT
# The kit's deck runs on a strip ROW_DRC_STRIP um either side of the shared edge of two abutted
# copies, over the full height, and on the same strip of each copy alone. Any marker of the pair
# that neither copy has alone fails the check.
ROW_DRC_GDS     ?= $(BUILD_DIR)/final.gds
ROW_DRC_DIR     ?= $(CHECK_DIR)/row_drc
ROW_DRC_STRIP   ?= 10

# The pair's strip took 39 minutes on 2 threads beside a layout run, and the release runs it beside
# the whole sign-off run, so each run of the deck is allowed two hours.
ROW_DRC_TIMEOUT ?= 7200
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

# THE DELIVERED CONSTRAINTS
# The final netlist and its SPEF are timed with each standalone SDC of the views, one session a mode
# and corner with that corner's libraries alone, as a chip would time one copy. Any negative setup
# or hold slack fails, and so does any problem that check_setup finds in the constraints.
STANDALONE_SDC_DIR     ?= $(CHECK_DIR)/standalone_sdc
STANDALONE_SDC_MODES   ?= func shift
STANDALONE_SDC_CORNERS ?= SS TT FF

check-standalone-sdc:
	TIMER="$(CHECK_STA)" MODES="$(STANDALONE_SDC_MODES)" CORNERS="$(STANDALONE_SDC_CORNERS)" \
	    $(CHECKS)/standalone_sdc $(VIEWS_DIR) $(STANDALONE_SDC_DIR)
