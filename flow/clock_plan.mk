FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
CLOCK_PLAN_WORK ?= $(CURDIR)/build/flow
CLOCK_PLAN_DB ?= $(CLOCK_PLAN_WORK)/results/asap7/galliwasp/$(FLOW_VARIANT)/6_final.odb
CLOCK_PLAN_SPEF ?= $(basename $(CLOCK_PLAN_DB)).spef
CLOCK_PLAN_REPORT ?= $(CLOCK_PLAN_WORK)/reports/asap7/galliwasp/$(FLOW_VARIANT)/clock_plan.rpt
CLOCK_PLAN_CORES ?= 4

# paths go to the sub-make as absolute paths because it runs in FLOW_HOME
.PHONY: clock-plan
clock-plan:
	@mkdir -p $(dir $(abspath $(CLOCK_PLAN_REPORT)))
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(CLOCK_PLAN_WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(CLOCK_PLAN_CORES) run RUN_SCRIPT=$(CURDIR)/flow/clock_plan.tcl RUN_LOG_NAME_STEM=clock_plan \
	CLOCK_PLAN_DB=$(abspath $(CLOCK_PLAN_DB)) CLOCK_PLAN_SPEF=$(abspath $(CLOCK_PLAN_SPEF)) CLOCK_PLAN_REPORT=$(abspath $(CLOCK_PLAN_REPORT))
