# release 1.1: the framing change of eco/, made as a functional ECO on release 1.0's signed database

# patched copy of the RTL and the bench
FRAMING_PATCHES := $(sort $(wildcard eco/*.patch))
FRAMING_SRC := build/eco/src
FRAMING_DESIGN := build/eco/design.json
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

$(FRAMING_DESIGN): design.json $(RTL_FILES) $(BENCH_FILES) $(FRAMING_PATCHES)
	rm -rf $(FRAMING_SRC)
	mkdir -p $(FRAMING_SRC)
	cp -r rtl tb $(FRAMING_SRC)/
	for patch in $(FRAMING_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FRAMING_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); prefix = sys.argv[1] + "/"; \
	d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	json.dump(d, open(sys.argv[2], "w"), indent=2)' $(FRAMING_SRC) $@

.PHONY: eco-src
eco-src: $(FRAMING_DESIGN)

# synthesis of the patched RTL, with release 1.0's settings, into a variant of its own
FRAMING_SYNTH_VARIANT := framing_synth
FRAMING_SYNTH_RESULTS := $(FLOW_WORK)/results/asap7/galliwasp/$(FRAMING_SYNTH_VARIANT)
FRAMING_NETLIST := $(FRAMING_SYNTH_RESULTS)/1_2_yosys.v

# it reruns when the patched RTL's content or synthesis's own inputs change, not when the bench does
FRAMING_SYNTH_STAMP := $(FRAMING_SYNTH_RESULTS)/stamps/rtl.sha
$(FRAMING_SYNTH_STAMP): FORCE $(FRAMING_DESIGN)
	@mkdir -p $(@D)
	@{ cd $(FRAMING_SRC) && sha256sum $$(python3 -c 'import json; print(" ".join(json.load(open("$(CURDIR)/design.json"))["files"]))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FRAMING_NETLIST): $(FRAMING_SYNTH_STAMP) $(STAMPS)/synth.sha
	$(ORFS) FLOW_VARIANT=$(FRAMING_SYNTH_VARIANT) clean_synth
	$(ORFS) FLOW_VARIANT=$(FRAMING_SYNTH_VARIANT) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FRAMING_DESIGN)"))["files"]))' 2>/dev/null))" \
	  synth

.PHONY: eco-synth
eco-synth: $(FRAMING_NETLIST)

# the changed registers, from the RTL patch: the five framing set classes of link_rx, the deskew's
# realignment flags and the two ID bits that differ
FRAMING_REGISTERS := link_rx.beat_is_shp link_rx.beat_is_sdp link_rx.beat_is_slc link_rx.beat_is_end link_rx.beat_is_edb \
  deskew.repair_take[*] deskew.beat_err[*] deskew.held_err[*] register_port.reg_rdata[0] register_port.reg_rdata[1]
FRAMING_VARIANT := framing
FRAMING_RESULTS := $(FLOW_WORK)/results/asap7/galliwasp/$(FRAMING_VARIANT)
FRAMING_REPORTS := $(FLOW_WORK)/reports/asap7/galliwasp/$(FRAMING_VARIANT)
FRAMING_CONES := $(FRAMING_RESULTS)/cones.txt
FRAMING_CORES := 4
FRAMING_ROUTE_CORES := 12
# a pass of the held-wire route stops here: its first two runs settled in seven iterations, and what is
# left then needs a held net freed (flow/eco_route_held.tcl)
FRAMING_ROUTE_ITERATIONS := 12
# rounds of the held-wire route: the first routes the touched nets, each later one mends the nets that
# the router's check of the whole result found too close to another (flow/eco_route_free.py)
FRAMING_ROUNDS := 1 2 3 4 5 6 7 8 9 10
# the stage's hold target (flow/eco.mk), repaired with 1 ps to spare
FRAMING_HOLD_TARGET := 15
FRAMING_HOLD_MARGIN := 16

FRAMING_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FRAMING_VARIANT)
FRAMING_RUN = $(FRAMING_ORFS) run

FRAMING_INPUTS_cones := flow/eco_cones.py flow/eco_nets.tcl
FRAMING_INPUTS_patch := flow/eco_framing.tcl constraints/func.sdc
FRAMING_INPUTS_route := flow/eco_route_held.tcl flow/eco_splice.py flow/eco_finish.tcl flow/route_check.tcl \
  flow/eco_route_free.py
FRAMING_STAMPS := $(FRAMING_RESULTS)/stamps
$(FRAMING_STAMPS)/%.sha: FORCE $$(FRAMING_INPUTS_$$*)
	@mkdir -p $(@D)
	@{ sha256sum $(FRAMING_INPUTS_$*); echo "$(FRAMING_REGISTERS) $(FRAMING_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(FRAMING_CORES) $(FRAMING_ROUTE_CORES) $(FRAMING_ROUTE_ITERATIONS) $(FRAMING_ROUNDS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the nets of the signed database with their drivers, and the cones against release 1.0's netlist
$(FRAMING_CONES): $(FRAMING_NETLIST) $(SIGNED_RESULTS)/6_final.odb $(FRAMING_STAMPS)/cones.sha
	@mkdir -p $(FRAMING_RESULTS)
	ECO_NETS_DB=$(SIGNED_RESULTS)/6_final.odb ECO_NETS=$(FRAMING_RESULTS)/source_nets.txt \
	  openroad -no_init -exit -threads 1 flow/eco_nets.tcl > $(FRAMING_RESULTS)/source_nets.log
	$(PYTHON) flow/eco_cones.py --old $(FLOW_RESULTS)/1_2_yosys.v --new $(FRAMING_NETLIST) \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --database-nets $(FRAMING_RESULTS)/source_nets.txt \
	  --registers "$(FRAMING_REGISTERS)" --out $@

# the patch on release 1.0's signed database, with the extraction that its sign-off read: cones, dead
# gates, placement and repair; its DEF, with the touched nets' wire removed, and their list
$(FRAMING_RESULTS)/6_eco_placed.def: $(SIGNED_RESULTS)/6_final.odb $(SIGNED_RESULTS)/6_final_SS.spef $(FRAMING_CONES) \
	$(FRAMING_STAMPS)/patch.sha
	@mkdir -p $(FRAMING_RESULTS) $(FRAMING_REPORTS)
	rm -f $(FRAMING_RESULTS)/6_* $(FRAMING_REPORTS)/eco_*
	cp $(SIGNED_RESULTS)/scan_chains.txt $(FRAMING_RESULTS)/scan_chains.txt
	ECO_SOURCE_DB=$(SIGNED_RESULTS)/6_final.odb ECO_CONES=$(FRAMING_CONES) \
	  ECO_SOURCE_SPEF_SLOW=$(SIGNED_RESULTS)/6_final_SS.spef ECO_SOURCE_SPEF_FAST=$(SIGNED_RESULTS)/6_final_FF.spef \
	  ECO_HOLD_MARGIN=$(FRAMING_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  $(FRAMING_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_framing.tcl NUM_CORES=$(FRAMING_CORES) RUN_LOG_NAME_STEM=6_eco_framing

# the touched nets routed with every other wire held, spliced back and filled. Each round ends with the
# router's check of the whole result; the nets of a violation between a routed net and another are
# regular in the next round, with their wire, so that the router mends it (flow/eco_route_free.py).
$(FRAMING_RESULTS)/6_final.odb: $(FRAMING_RESULTS)/6_eco_placed.def $(FRAMING_STAMPS)/route.sha
	rm -f $(FRAMING_RESULTS)/6_final.* $(FRAMING_RESULTS)/6_1_merged.gds $(FRAMING_RESULTS)/6_eco_base_* \
	  $(FRAMING_RESULTS)/6_eco_route_* $(FRAMING_RESULTS)/6_eco_freed_* $(FRAMING_RESULTS)/6_eco_routed_nets.txt \
	  $(FRAMING_RESULTS)/6_eco_markers.txt $(FRAMING_RESULTS)/6_eco_spliced* $(FRAMING_REPORTS)/eco_route*
	cp $(FRAMING_RESULTS)/6_eco_placed.def $(FRAMING_RESULTS)/6_eco_base_1.def
	cp $(FRAMING_RESULTS)/6_eco_touched.txt $(FRAMING_RESULTS)/6_eco_route_1.txt
	touch $(FRAMING_RESULTS)/6_eco_freed_1.txt
	for round in $(FRAMING_ROUNDS); do \
	  for pass in 1 2 3; do \
	    before=$$(cksum < $(FRAMING_RESULTS)/6_eco_freed_$$round.txt); \
	    ECO_ROUTE_BASE=$(FRAMING_RESULTS)/6_eco_base_$$round.def ECO_ROUTE_NETS=$(FRAMING_RESULTS)/6_eco_route_$$round.txt \
	    ECO_ROUTE_FREED=$(FRAMING_RESULTS)/6_eco_freed_$$round.txt ECO_ROUTE_ITERATIONS=$(FRAMING_ROUTE_ITERATIONS) \
	      $(FRAMING_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route_held.tcl \
	      NUM_CORES=$(FRAMING_ROUTE_CORES) RUN_LOG_NAME_STEM=6_eco_route_held_$${round}_$$pass && break; \
	    [ $$pass -lt 3 ] && [ "$$(cksum < $(FRAMING_RESULTS)/6_eco_freed_$$round.txt)" != "$$before" ] && continue; \
	    grep -qx 'unrouted 0' $(FRAMING_REPORTS)/eco_route.txt || exit 1; \
	    echo "round $$round: the router's violations are left to the check and the next round"; break; \
	  done; \
	  cat $(FRAMING_RESULTS)/6_eco_route_$$round.txt $(FRAMING_RESULTS)/6_eco_freed_$$round.txt | sort -u \
	    > $(FRAMING_RESULTS)/6_eco_spliced_nets.txt; \
	  cat $(FRAMING_RESULTS)/6_eco_spliced_nets.txt $$(ls $(FRAMING_RESULTS)/6_eco_routed_nets.txt 2> /dev/null) | sort -u \
	    > $(FRAMING_RESULTS)/6_eco_routed_nets.new && \
	    mv $(FRAMING_RESULTS)/6_eco_routed_nets.new $(FRAMING_RESULTS)/6_eco_routed_nets.txt; \
	  $(PYTHON) flow/eco_splice.py $(FRAMING_RESULTS)/6_eco_base_$$round.def $(FRAMING_RESULTS)/6_eco_routed_scratch.def \
	    $(FRAMING_RESULTS)/6_eco_spliced_nets.txt $(FRAMING_RESULTS)/6_eco_spliced.def || exit 1; \
	  $(FRAMING_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_finish_$$round || exit 1; \
	  ROUTE_CHECK_INPUT=$(FRAMING_RESULTS)/6_final.odb ROUTE_CHECK_OUTPUT=$(FRAMING_REPORTS)/eco_route_check_$$round.rpt \
	    $(FRAMING_RUN) RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl NUM_CORES=$(FRAMING_CORES) RUN_LOG_NAME_STEM=6_eco_route_check_$$round \
	    || exit 1; \
	  next=$$((round + 1)); \
	  $(PYTHON) flow/eco_route_free.py $(FRAMING_REPORTS)/eco_route_check_$$round.rpt $(FRAMING_RESULTS)/6_eco_routed_nets.txt \
	    $(FRAMING_RESULTS)/6_eco_markers.txt $(FRAMING_RESULTS)/6_eco_route_$$next.txt $(FRAMING_RESULTS)/6_eco_freed_$$next.txt; \
	  status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  [ $$status -eq 1 ] && [ $$round -lt $(lastword $(FRAMING_ROUNDS)) ] || exit 1; \
	  mv $(FRAMING_RESULTS)/6_eco_spliced.def $(FRAMING_RESULTS)/6_eco_base_$$next.def; \
	done
	cp $(SIGNED_RESULTS)/6_final.sdc $(FRAMING_RESULTS)/6_final.sdc

$(FRAMING_RESULTS)/6_final_SS.spef: $(FRAMING_RESULTS)/6_final.odb $(ECO_STAMPS)/extract.sha
	ECO_DATABASE=$< ECO_SPEF_PREFIX=$(FRAMING_RESULTS)/6_final_ \
	  $(FRAMING_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_extract
$(FRAMING_RESULTS)/6_final_TT.spef $(FRAMING_RESULTS)/6_final_FF.spef: $(FRAMING_RESULTS)/6_final_SS.spef ;

$(FRAMING_RESULTS)/6_final.gds: $(FRAMING_RESULTS)/6_final.odb
	$(FRAMING_ORFS) NUM_CORES=1 do-gds

# each corner and mode timed alone, before and after, for the record
FRAMING_TIME = ECO_CORNER=$(call eco_corner,$*) ECO_MODE=$(call eco_mode,$*) \
	ECO_SDC=$(CURDIR)/constraints/$(call eco_mode,$*).sdc ECO_HOLD_TARGET=$(FRAMING_HOLD_TARGET) ECO_REPORT=$@
$(FRAMING_REPORTS)/before_%.tsv: $(SIGNED_RESULTS)/6_final_SS.spef $(ECO_STAMPS)/time.sha
	@mkdir -p $(FRAMING_REPORTS)
	$(FRAMING_TIME) ECO_DATABASE=$(SIGNED_RESULTS)/6_final.odb ECO_SPEF=$(SIGNED_RESULTS)/6_final_$(call eco_corner,$*).spef \
	  $(FRAMING_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_time.tcl NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_before_$*
$(FRAMING_REPORTS)/after_%.tsv: $(FRAMING_RESULTS)/6_final_SS.spef $(ECO_STAMPS)/time.sha
	$(FRAMING_TIME) ECO_DATABASE=$(FRAMING_RESULTS)/6_final.odb ECO_SPEF=$(FRAMING_RESULTS)/6_final_$(call eco_corner,$*).spef \
	  $(FRAMING_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_time.tcl NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_after_$*

.PHONY: eco-framing
eco-framing: $(FRAMING_RESULTS)/6_final.gds $(FRAMING_RESULTS)/6_final_SS.spef \
	$(foreach view,$(ECO_VIEWS),$(FRAMING_REPORTS)/before_$(view).tsv $(FRAMING_REPORTS)/after_$(view).tsv)
	@cat $(FRAMING_REPORTS)/eco_cells.txt $(FRAMING_REPORTS)/eco_route.txt

# the router's rule check of a routed database, as the ECO's detailed route sees it at its start
ROUTE_CHECK_DB ?= $(SIGNED_RESULTS)/6_final.odb
ROUTE_CHECK_REPORT ?= $(FRAMING_REPORTS)/route_check_$(notdir $(patsubst %/,%,$(dir $(ROUTE_CHECK_DB))))_$(basename $(notdir $(ROUTE_CHECK_DB))).rpt
.PHONY: route-check
route-check:
	@mkdir -p $(dir $(ROUTE_CHECK_REPORT))
	ROUTE_CHECK_INPUT=$(abspath $(ROUTE_CHECK_DB)) ROUTE_CHECK_OUTPUT=$(abspath $(ROUTE_CHECK_REPORT)) \
	  $(FRAMING_RUN) RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl NUM_CORES=$(FRAMING_CORES) RUN_LOG_NAME_STEM=route_check
	@echo "$$(grep -c 'violation type' $(ROUTE_CHECK_REPORT)) violations in $(ROUTE_CHECK_REPORT)"

# the four-state simulation on the patched RTL, each patched file standing in for its original
FRAMING_RTL_PATCHED = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(FRAMING_PATCHES))
.PHONY: four-state-framing
four-state-framing: $(FRAMING_DESIGN)
	tests/fourstate/run.sh build/fourstate/framing $(foreach file,$(FRAMING_RTL_PATCHED),$(file)=$(FRAMING_SRC)/$(file))

# the picture of release 1.1's routed database for the run records
.PHONY: eco-framing-picture
eco-framing-picture: $(FRAMING_RESULTS)/6_final.odb
	sed -n 's/^ *- \([^ ]*\) .*/\1/p' $(SIGNED_RESULTS)/6_final.def | sort > $(FRAMING_REPORTS)/picture_source_cells.txt
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(FRAMING_RESULTS)/6_final.def | sed -n 's/^ *- \([^ ]*\) .*/\1/p' | sort \
	  | comm -13 $(FRAMING_REPORTS)/picture_source_cells.txt - > $(FRAMING_REPORTS)/picture_added_cells.txt
	PICTURE_ADDED=$(FRAMING_REPORTS)/picture_added_cells.txt PICTURE_DB=$(FRAMING_RESULTS)/6_final.odb PICTURE_ROUTED=$(FRAMING_RESULTS)/6_eco_routed_nets.txt \
	  PICTURE_BOXES=$(FRAMING_REPORTS)/picture_boxes.txt openroad -no_init -exit -threads 1 flow/picture_eco.tcl
	klayout -zz -r flow/picture_eco.py -rd boxes_file=$(FRAMING_REPORTS)/picture_boxes.txt \
	  -rd image_file=$(FRAMING_REPORTS)/galliwasp_framing_routed.png
	convert $(FRAMING_REPORTS)/galliwasp_framing_routed.png -colors 64 runs/galliwasp_framing_routed.png
