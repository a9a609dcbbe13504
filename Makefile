SIGNOFF_CONFIG := signoff/galliwasp.toml
PYTHON ?= python3

.PHONY: all model model-check bench ci signoff clean

all: place

# reference model and protocol models
model-check:
	$(PYTHON) model/check_ref.py

model: model-check
	$(MAKE) -C model murphi

# testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

include flow/flow.mk
include flow/clock_plan.mk
include tests/scan/scan.mk
include tests/fourstate/fourstate.mk

# checks that run on every landing
ci: model-check bench place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early
	$(FLOOR_CHECK)

# the whole run and the project's own checks; each runs even when another fails
signoff: $(FINAL_GDS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/galliwasp || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory clock-plan || status=1; \
	$(MAKE) --no-print-directory cell-report || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
