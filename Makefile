# mimodet: RTL to layout and sign-off. Tool invocations live in tools/.

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CONFIG := signoff/mimodet.toml

.PHONY: all ci ci-function ci-layout model-test model-test-quick cases bench early layout-gate route-gate picture signoff views clean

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
# Legal placement and macros, connected supplies, constraints that match and constrain
# everything, and slack in both modes; a miss passes only where signoff/pending lists it. The
# sign-off routing check runs in make signoff only: on the release layout it had not reported
# within 80 minutes, so CI holds the router's own final count to zero instead.
layout-gate: route-gate
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,placement,macros,grid,sdc,constrained,exceptions,slack \
	    --out build/signoff/layout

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

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side.
ci: model-test-quick
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci-layout:
	$(MAKE) place
	$(MAKE) early
	$(MAKE) eco
	$(MAKE) layout-gate
	$(MAKE) equivalence

# SIGN-OFF
# Every level from a clean build to GDS, the ECO included, then the whole sign-off run, the
# project's own checks and the hand-off views. Failures here are the next work.
signoff:
	$(MAKE) eco
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) model-test checks checks-routed
	$(MAKE) views

clean:
	rm -rf build/mimodet build/signoff build/checks
