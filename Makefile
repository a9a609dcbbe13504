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
include flow/eco.mk
# the variant that signoff/galliwasp.toml reads (SIGNED_VARIANT, flow/flow.mk), made by the ECO stage
# from the base variant
.PHONY: eco-signed
# It is the metal-free pass, because the routed pass's detailed route did not converge on a routed
# database of this flow (runs/eco_hold15.rst). Its hold target is 0.5 ps: the tightest path is a scan
# input whose port buffer is already RVT after the swap, which leaves 0.92 ps at the fast corner with no
# further metal-free move, and the stage's timing equalled the sign-off's within 0.1 ps (runs/release_1_0.rst).
eco-signed:
	$(MAKE) --no-print-directory eco ECO_SOURCE_VARIANT=base ECO_VARIANT=$(SIGNED_VARIANT) ECO_KIND=swap ECO_HOLD_TARGET=$(SIGNED_HOLD_TARGET)

include flow/clock_plan.mk
include tests/scan/scan.mk
include tests/fourstate/fourstate.mk
include tests/equiv/equiv.mk
include flow/views.mk

# checks that run on every landing
ci: model-check bench place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early
	$(FLOOR_CHECK)
	$(MAKE) --no-print-directory four-state four-state-selftest
	$(MAKE) --no-print-directory scan-shift scan-shift-selftest SCAN_ODB=$(PLACED_ODB) SCAN_NETLIST=
	$(MAKE) --no-print-directory cell-report cell-report-selftest CELL_REPORT_DBS="$(FLOORPLAN_ODB) $(PLACED_ODB)"
	$(MAKE) --no-print-directory drc-selftest

# the whole run and the project's own checks on the signed database; each runs even when another fails
signoff: eco-signed
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out build/signoff/galliwasp || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(SIGNED_RESULTS) || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory clock-plan CLOCK_PLAN_DB=$(SIGNED_RESULTS)/6_final.odb \
	  CLOCK_PLAN_SPEF=$(SIGNED_RESULTS)/6_final_SS.spef CLOCK_PLAN_REPORT=build/reports/signed/clock_plan.rpt || status=1; \
	$(MAKE) --no-print-directory cell-report CELL_REPORT_DBS="$(FLOORPLAN_ODB) $(SIGNED_RESULTS)/6_final.odb" \
	  CELL_REPORT_FILE=build/reports/signed/cells.txt || status=1; \
	$(MAKE) --no-print-directory equiv equiv-ports equiv-selftest || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
