FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/galliwasp/$(FLOW_VARIANT)
# the signed database, which signoff/galliwasp.toml reads: the ECO stage's result from the base variant
SIGNED_VARIANT := eco
SIGNED_RESULTS := $(FLOW_WORK)/results/asap7/galliwasp/$(SIGNED_VARIANT)
# hold target of the ECO stage's metal-free pass that makes it, in ps (reason at eco-signed in the Makefile)
SIGNED_HOLD_TARGET := 0.5
FLOW_CORES := 4
ROUTE_CORES := 12

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	$(if $(EB_DEPTH),EB_DEPTH=$(EB_DEPTH))

SYNTH_ODB := $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

# a stage's settings are its own section of config.mk, copied only when they change,
# so that editing a later stage's settings does not restart synthesis
FLOW_SETTINGS := $(FLOW_WORK)/settings
$(FLOW_SETTINGS)/%.mk: flow/config.mk
	@mkdir -p $(@D)
	@awk -v stage=$* 'BEGIN { section = "synth" } /^# floorplan$$/ { section = "floorplan" } /^# placement$$/ { section = "place" } /^# clock tree$$/ { section = "cts" } /^# global route$$/ { section = "grt" } /^# detailed route$$/ { section = "route" } /^# finishing$$/ { section = "final" } section == stage' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(RTL_FILES) constraints/func.sdc $(FLOW_SETTINGS)/synth.mk
FLOORPLAN_INPUTS := flow/pins.tcl flow/macros.tcl flow/clock_gates.tcl flow/power.tcl flow/scan_swap.tcl $(FLOW_SETTINGS)/floorplan.mk
PLACE_INPUTS := flow/scan_stitch.tcl $(FLOW_SETTINGS)/place.mk
CTS_INPUTS := $(wildcard flow/cts_trunk.tcl) flow/post_cts.tcl flow/scan_restitch.tcl constraints/func.sdc $(FLOW_SETTINGS)/cts.mk
GRT_INPUTS := $(FLOW_SETTINGS)/grt.mk
ROUTE_INPUTS := $(FLOW_SETTINGS)/route.mk
FINAL_INPUTS := flow/final_pre.tcl flow/final_rc.tcl $(FLOW_SETTINGS)/final.mk

# a stage reruns when the content of its inputs changes, not their dates,
# because every checkout lays the files anew, possibly in another folder
STAMPS := $(FLOW_WORK)/stamps
STAGE_INPUTS_synth = $(SYNTH_INPUTS)
STAGE_INPUTS_floorplan = $(FLOORPLAN_INPUTS)
STAGE_INPUTS_place = $(PLACE_INPUTS)
STAGE_INPUTS_cts = $(CTS_INPUTS)
STAGE_INPUTS_grt = $(GRT_INPUTS)
STAGE_INPUTS_route = $(ROUTE_INPUTS)
STAGE_INPUTS_final = $(FINAL_INPUTS)
.SECONDEXPANSION:
$(STAMPS)/%.sha: FORCE $$(STAGE_INPUTS_$$*)
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS_$*) | sed 's|  $(CURDIR)/|  |'; echo "EB_DEPTH=$(EB_DEPTH)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

FLOOR_CHECK = FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_init -exit -threads 2 flow/check_floorplan.tcl

.PHONY: synth floorplan place cts grt route final gds check-floorplan flow-picture timing-report synth-count

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)

# each stage starts afresh when its own inputs or an earlier stage changed
$(SYNTH_ODB): $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOORPLAN_ODB): $(SYNTH_ODB) $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(PLACED_ODB): $(FLOORPLAN_ODB) $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-place

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTED_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(CTS_ODB): $(PLACED_ODB) $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-cts

# global and detailed routing take more threads, pinned so that runs repeat
$(GRT_ODB): $(CTS_ODB) $(STAMPS)/grt.sha
	$(ORFS) clean_route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-grt

$(ROUTED_ODB): $(GRT_ODB) $(STAMPS)/route.sha
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FINAL_ODB): $(ROUTED_ODB) $(STAMPS)/final.sha
	$(ORFS) clean_finish
	$(ORFS) do-finish

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS) do-gds

# the platform's KLayout deck over the whole final GDS, beside the sign-off's draw of windows.
# In one piece the deck had not finished GATE.S.2 after 80 minutes (14 GB), so it runs on flat windows of
# 20 um that overlap by 2 um, much more than any rule's reach, and each marker counts in one window.
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_GDS ?= $(SIGNED_RESULTS)/6_final.gds
DRC_DIR := $(FLOW_WORK)/drc/$(notdir $(patsubst %/,%,$(dir $(DRC_GDS))))
DRC_JOBS ?= 8

.PHONY: drc drc-selftest
drc: $(DRC_GDS)
	rm -rf $(DRC_DIR)
	klayout -zz -r flow/drc_split.py -rd in_gds=$< -rd out_dir=$(DRC_DIR) -rd size=20 -rd margin=2
	cut -d' ' -f1 $(DRC_DIR)/windows.txt | xargs -P $(DRC_JOBS) -I{} sh -c \
	  'klayout -zz -rd in_gds=$(DRC_DIR)/{}.gds -rd report_file=$(DRC_DIR)/{}.lyrdb -r $(DRC_DECK) > $(DRC_DIR)/{}.log 2>&1'
	$(PYTHON) flow/drc_count.py $(DRC_DIR)/windows.txt $(DRC_DIR) $(DRC_DIR)/count.txt

# a window with one marker, a report cut short, a marker in a cell's own coordinates
# and a marker outside every inner box must each fail the count
drc-selftest:
	@mkdir -p build/drc_selftest
	@echo "one 0 0 100 100" > build/drc_selftest/windows.txt
	@cp tests/cases/drc_one_marker.lyrdb build/drc_selftest/one.lyrdb
	@if $(PYTHON) flow/drc_count.py build/drc_selftest/windows.txt build/drc_selftest build/drc_selftest/one.txt; then \
	  echo "DRC self-test: a report with one marker passed"; exit 1; fi
	@head -c 300 tests/cases/drc_one_marker.lyrdb > build/drc_selftest/one.lyrdb
	@if $(PYTHON) flow/drc_count.py build/drc_selftest/windows.txt build/drc_selftest build/drc_selftest/cut.txt; then \
	  echo "DRC self-test: a report cut short passed"; exit 1; fi
	@echo "one 20 0 40 20" > build/drc_selftest/windows.txt
	@cp tests/cases/drc_cell_marker.lyrdb build/drc_selftest/one.lyrdb
	@if $(PYTHON) flow/drc_count.py build/drc_selftest/windows.txt build/drc_selftest build/drc_selftest/cell.txt; then \
	  echo "DRC self-test: a marker in a cell's own coordinates passed"; exit 1; fi
	@echo "one 0 0 100 100" > build/drc_selftest/windows.txt
	@cp tests/cases/drc_stray_marker.lyrdb build/drc_selftest/one.lyrdb
	@if $(PYTHON) flow/drc_count.py build/drc_selftest/windows.txt build/drc_selftest build/drc_selftest/stray.txt; then \
	  echo "DRC self-test: a marker outside every inner box passed"; exit 1; fi
	@echo "DRC self-test: one marker, a cut report, a marker inside a cell and a marker outside the windows were caught"

check-floorplan: $(PLACED_ODB)
	$(FLOOR_CHECK)

# placed cells coloured by unit, macros in grey
flow-picture: $(PLACED_ODB)
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_PICTURE_BOXES=$(FLOW_WORK)/placed_boxes.txt openroad -no_init -exit -threads 2 flow/picture.tcl
	klayout -zz -r flow/picture.py -rd boxes_file=$(FLOW_WORK)/placed_boxes.txt -rd image_file=$(FLOW_WORK)/galliwasp_placed.png

timing-report: $(PLACED_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=3_timing_report TIMING_SLACK_BELOW=150

# synthesized cells without buffers and ties, the figure compared with the planned size
synth-count:
	@awk '/_ASAP7_75t_|fakeregfile/ && $$1 ~ /^[0-9]+$$/ { cells += $$1; if ($$3 ~ /^(BUF|TIE)/) skipped += $$1; if ($$3 ~ /^fakeregfile/) macros += $$1 } \
	END { printf "%d cells, %d without buffers and ties, of which %d macros\n", cells, cells - skipped, macros }' \
	$(FLOW_WORK)/reports/asap7/galliwasp/$(FLOW_VARIANT)/synth_stat.txt

# utilization at the floorplan and final, and the final SLVT share
CELL_REPORT_DBS ?= $(FLOORPLAN_ODB) $(FINAL_ODB)
CELL_REPORT_FILE ?= build/reports/cells.txt
.PHONY: cell-report
cell-report:
	@mkdir -p $(dir $(CELL_REPORT_FILE))
	CELL_REPORT_DBS="$(CELL_REPORT_DBS)" CELL_REPORT_FILE=$(CELL_REPORT_FILE) openroad -no_init -exit -threads 1 flow/cell_report.tcl

# a missing database must stop the report
.PHONY: cell-report-selftest
cell-report-selftest:
	@if CELL_REPORT_DBS=build/no_such.odb CELL_REPORT_FILE=/dev/null openroad -no_init -exit -threads 1 flow/cell_report.tcl > /dev/null 2>&1; then \
	  echo "cell report self-test: a missing database passed"; exit 1; fi
	@echo "cell report self-test: a missing database was caught"

# the final report's picture of the routed design, scaled for the run records
.PHONY: routed-picture
routed-picture: $(FINAL_ODB)
	convert $(FLOW_WORK)/reports/asap7/galliwasp/$(FLOW_VARIANT)/final_all.webp.png -resize 1000x -colors 64 runs/galliwasp_routed.png
