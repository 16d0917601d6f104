# mimodet: RTL to layout and sign-off. Tool invocations live in tools/.

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CONFIG := signoff/mimodet.toml

.PHONY: all ci ci-function ci-layout model-test model-test-quick cases bench early layout-gate route-gate picture unit-picture signoff \
        signoff-run signoff-side release record views clean

all: final

include flow/flow.mk
include flow/views.mk
include checks/checks.mk

# MODEL
model-test:
	cd model && $(PYTHON) test_model.py

model-test-quick:
	cd model && $(PYTHON) test_model.py --quick

cases:
	$(PYTHON) tests/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(BUILD_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD_DIR)/3_place.def --out build/signoff/early

# ROUTED DESIGN
# Legal placement, connected supplies and no don't-use cell on the final layout, and the router's
# own violation count held to zero. Slack, constraints and the routing check on the routed layout
# are judged by the whole sign-off run of make signoff; in CI they took 50 minutes and repeated
# the early run's constraint checks.
layout-gate: route-gate check-dont-use check-port-registers check-row-grid
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,placement,grid --out build/signoff/layout

route-gate:
	for log in $(LAYOUT_LOGS)/5_2_route.log $(LAYOUT_LOGS)/7_eco.log; do \
	    test -s $$log || { echo "route-gate: missing $$log"; exit 1; }; \
	    count=$$(grep 'Number of violations' $$log | tail -1 | grep -o '[0-9]*' | tail -1); \
	    test -n "$$count" || { echo "route-gate: no violation count in $$log"; exit 1; }; \
	    test "$$count" -eq 0 || { echo "route-gate: $$count router violations in $$log"; exit 1; }; \
	    echo "route-gate: 0 router violations in $$log"; \
	done

# PICTURE
# A small picture of the streamed layout for the README: cell outlines, M5 and M7.
picture: $(BUILD_DIR)/final.gds
	GDS=$(BUILD_DIR)/final.gds PNG=$(BUILD_DIR)/layout.png WIDTH=600 klayout -zz -r flow/gds_image.py

# The standard cells of the final layout coloured by unit, with the SRAMs, the pins and a legend,
# and no routing. runs/units.png is drawn by this target.
UNIT_PICTURE ?= $(BUILD_DIR)/unit.png
unit-picture: $(BUILD_DIR)/final.def
	DEF=$< PNG=$(UNIT_PICTURE) FLOW_HOME=$(FLOW_HOME) WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    klayout -zz -r flow/unit_image.py

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side. The early sign-off of the placed layout runs
# beside the tree and routing, and the equivalence proof of the final netlist beside the layout gate.
ci: model-test-quick
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) check-lane-gates check-lane-gates-mutant check-unit-tests check-unit-tests-mutant

ci-layout:
	$(MAKE) place
	$(MAKE) -j 2 early eco
	$(MAKE) -j 2 layout-gate equivalence

# SIGN-OFF
# Every level from a clean build to GDS, the ECO included, then the whole sign-off run, the
# equivalence proof of the final netlist, the hand-off views and the project's own checks, which
# compare the views with the layout. The sign-off run and the rest go side by side; only the two
# abutted copies wait, because they read sign-off's own extraction. SIGNOFF_FLAGS=--release (make
# release) holds the run to the release bars, under which nothing may be open.
SIGNOFF_FLAGS ?=
# Each step runs even after another has failed, so that one run reports every miss, and the
# target fails if any did.
signoff:
	$(MAKE) eco
	status=0; \
	$(MAKE) -k -j 2 signoff-run signoff-side || status=1; \
	$(MAKE) check-flat-two-copy || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-side:
	status=0; \
	$(MAKE) -k model-test equivalence views || status=1; \
	$(MAKE) -k checks $(CHECKS_ROUTED_LAYOUT) || status=1; \
	exit $$status

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# The figures table runs/signoff.csv, which CI and the release run compare with, is written by a
# whole sign-off run of its own on the finished layout (make eco first); commit it before the
# release run.
record:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/record

clean:
	rm -rf build/mimodet build/signoff build/checks
