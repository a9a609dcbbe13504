ECO_SOURCE_VARIANT ?= base
ECO_VARIANT ?= eco
ECO_CORES ?= 6
# hold and setup margins in ps, slew and capacitance margins in percent of the Liberty limits
ECO_HOLD_MARGIN ?= 10
# the repair times its new nets without wire (EST-0027). On pass1 a delay cell that it put on an input port came out
# 41 ps slower at the slow corner once routed, which a setup margin of 0 lets through. A margin of 60 stopped
# the repair 10.9 ps short of hold on register port inputs, so 0 stays until new nets get estimated wire.
ECO_SETUP_MARGIN ?= 0
ECO_SLEW_MARGIN ?= 5
ECO_CAP_MARGIN ?= 5

ECO_SOURCE := $(FLOW_WORK)/results/asap7/galliwasp/$(ECO_SOURCE_VARIANT)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/galliwasp/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/galliwasp/$(ECO_VARIANT)
ECO_CORNERS := SS TT FF

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	$(if $(EB_DEPTH),EB_DEPTH=$(EB_DEPTH))
ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

.PHONY: eco eco-check eco-variant-check

# the ECO writes only into its own variant
eco-variant-check:
	@if [ "$(ECO_VARIANT)" = "$(ECO_SOURCE_VARIANT)" ] || [ "$(ECO_VARIANT)" = "$(FLOW_VARIANT)" ]; then \
	  echo "ECO_VARIANT=$(ECO_VARIANT) would overwrite a flow variant"; exit 1; fi

# repair on the source's routed database and its own extraction
$(ECO_RESULTS)/6_final.odb: $(ECO_SOURCE)/6_final.odb flow/eco.tcl flow/eco.mk constraints/func.sdc | eco-variant-check
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	ECO_STEP=repair ECO_SOURCE=$(ECO_SOURCE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  $(ECO_RUN) NUM_CORES=$(ECO_CORES) RUN_LOG_NAME_STEM=6_eco_repair

$(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb
	ECO_STEP=extract ECO_DATABASE=$< $(ECO_RUN) NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_extract

# one session a corner, before and after
$(ECO_REPORTS)/eco_before_%.tsv: $(ECO_SOURCE)/6_final.odb flow/eco.tcl constraints/func.sdc | eco-variant-check
	@mkdir -p $(ECO_REPORTS)
	ECO_STEP=time ECO_CORNER=$* ECO_DATABASE=$< ECO_REPORT=$@ \
	  $(ECO_RUN) NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_before_$*

$(ECO_REPORTS)/eco_after_%.tsv: $(ECO_RESULTS)/6_final.spef
	ECO_STEP=time ECO_CORNER=$* ECO_DATABASE=$(ECO_RESULTS)/6_final.odb ECO_REPORT=$@ \
	  $(ECO_RUN) NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_after_$*

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) NUM_CORES=1 do-gds

# worst slack in ns and failing endpoints or pins at each corner, as the reports stand;
# a missing or unreadable report, or any miss left after the ECO, fails
define ECO_CHECK
@cat $(ECO_REPORTS)/eco_cells.txt
@printf '%-7s %-6s %10s %8s %10s %8s %6s %6s\n' run corner setup_ns failing hold_ns failing slew cap
@for run in before after; do for corner in $(ECO_CORNERS); do \
  awk -v run=$$run 'NF == 7 { printf "%-7s %-6s %10s %8s %10s %8s %6s %6s\n", run, $$1, $$2, $$3, $$4, $$5, $$6, $$7 }' \
    $(ECO_REPORTS)/eco_$${run}_$$corner.tsv; done; done | tee $(ECO_REPORTS)/eco_summary.txt
@if [ $$(grep -c . $(ECO_REPORTS)/eco_summary.txt) -ne $$((2 * $(words $(ECO_CORNERS)))) ]; then \
  echo "ECO report of $(ECO_VARIANT) is incomplete"; exit 1; fi
@awk '$$1 == "after" && ($$3 < 0 || $$5 < 0 || $$7 > 0 || $$8 > 0) { missed = 1 } END { exit missed }' $(ECO_REPORTS)/eco_summary.txt || \
  { echo "ECO $(ECO_VARIANT) leaves timing or electrical misses"; exit 1; }
endef

eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.spef \
	$(foreach corner,$(ECO_CORNERS),$(ECO_REPORTS)/eco_before_$(corner).tsv $(ECO_REPORTS)/eco_after_$(corner).tsv)
	$(ECO_CHECK)

eco-check:
	$(ECO_CHECK)
