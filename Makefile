# mimodet: RTL to layout and sign-off. Tool invocations live in tools/.

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/mimodet.toml

.PHONY: all ci model-test model-test-quick cases bench early signoff clean

all: place

include flow/flow.mk

# MODEL
model-test:
	cd model && $(PYTHON) test_model.py

model-test-quick:
	cd model && $(PYTHON) test_model.py --quick

cases:
	$(PYTHON) tests/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(BUILD_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) -j 4 --early $(BUILD_DIR)/3_place.def --out build/signoff/early

# CONTINUOUS INTEGRATION
ci: model-test-quick
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function
	$(MAKE) place
	$(MAKE) early

clean:
	rm -rf build/mimodet build/signoff
