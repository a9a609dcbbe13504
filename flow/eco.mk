ECO_SOURCE_VARIANT ?= base
ECO_VARIANT ?= eco
ECO_CORES := 8
# route: hold buffers, incremental route and fill (flow/eco.tcl); swap: a metal-free pass that swaps the
# cells on short hold paths to their RVT twins, one corner a session (flow/eco_swap.tcl). The signed
# variant is the metal-free pass at SIGNED_HOLD_TARGET (eco-signed in the Makefile), so that every make
# that reads it, views and drc among them, finds it current.
ifeq ($(ECO_VARIANT),$(SIGNED_VARIANT))
ECO_KIND ?= swap
ECO_HOLD_TARGET ?= $(SIGNED_HOLD_TARGET)
endif
ECO_KIND ?= route

# hold and setup margins and the hold target in ps, slew and capacitance margins in percent of the Liberty limits.
# Every fast-corner endpoint under the target is repaired with 1 ps to spare, since routed wire on a new net
# only adds to its hold slack. No endpoint under 16 ps at the fast corner has less than 150 ps of setup
# slack at the slow one, so a setup margin of 100 ps keeps the repair off every critical path.
ECO_HOLD_TARGET ?= 15
ECO_HOLD_MARGIN ?= 16
ECO_SETUP_MARGIN ?= 100
ECO_SLEW_MARGIN ?= 5
ECO_CAP_MARGIN ?= 5

ECO_SOURCE := $(FLOW_WORK)/results/asap7/galliwasp/$(ECO_SOURCE_VARIANT)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/galliwasp/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/galliwasp/$(ECO_VARIANT)
ECO_CORNERS := SS TT FF
ECO_MODES := func shift
ECO_VIEWS := $(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),$(corner)_$(mode)))

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	$(if $(EB_DEPTH),EB_DEPTH=$(EB_DEPTH))
ECO_RUN = $(ECO_ORFS) run

.PHONY: eco eco-check eco-check-selftest eco-variant-check

# the ECO writes only into its own variant
eco-variant-check:
	@if [ "$(ECO_VARIANT)" = "$(ECO_SOURCE_VARIANT)" ] || [ "$(ECO_VARIANT)" = "$(FLOW_VARIANT)" ]; then \
	  echo "ECO_VARIANT=$(ECO_VARIANT) would overwrite a flow variant"; exit 1; fi

# the repair reruns when its margins change, and only then
ECO_SETTINGS := $(ECO_RESULTS)/eco_settings.txt
$(ECO_SETTINGS): FORCE | eco-variant-check
	@mkdir -p $(@D)
	@echo "$(ECO_KIND) $(ECO_SOURCE_VARIANT) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_CORES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# as in the flow, a step reruns when the content of its scripts and constraints changes, not their dates
ECO_STAMPS := $(ECO_RESULTS)/stamps
ECO_INPUTS_repair := flow/eco.tcl flow/eco_swap.tcl constraints/func.sdc
ECO_INPUTS_extract := flow/eco_extract.tcl flow/final_rc.tcl
ECO_INPUTS_time := flow/eco_time.tcl constraints/func.sdc constraints/shift.sdc
$(ECO_STAMPS)/%.sha: FORCE $$(ECO_INPUTS_$$*)
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS_$*); echo "ECO_HOLD_TARGET=$(ECO_HOLD_TARGET)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the source's extraction, made here the same way as the result's
$(ECO_RESULTS)/source_SS.spef: $(ECO_SOURCE)/6_final.odb $(ECO_STAMPS)/extract.sha | eco-variant-check
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_DATABASE=$< ECO_SPEF_PREFIX=$(ECO_RESULTS)/source_ \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_extract_source
$(ECO_RESULTS)/source_TT.spef $(ECO_RESULTS)/source_FF.spef: $(ECO_RESULTS)/source_SS.spef ;

# repair, reroute and refill on the source's routed database
$(ECO_RESULTS)/6_final.odb: $(ECO_SOURCE)/6_final.odb $(ECO_RESULTS)/source_SS.spef $(ECO_RESULTS)/source_FF.spef \
	$(ECO_SETTINGS) $(ECO_STAMPS)/repair.sha
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_final_*.spef $(ECO_RESULTS)/6_1_merged.gds $(ECO_REPORTS)/eco_route.txt
	cp $(ECO_SOURCE)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
ifeq ($(ECO_KIND),swap)
	rm -f $(ECO_REPORTS)/eco_swaps.tsv $(ECO_RESULTS)/6_swap.odb
	touch $(ECO_REPORTS)/eco_swaps.tsv
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	for corner in SS TT FF; do \
	  if [ $$corner = SS ]; then input=$(ECO_SOURCE)/6_final.odb; else input=$(ECO_RESULTS)/6_swap.odb; fi; \
	  last=$$([ $$corner = FF ] && echo 1 || echo 0); \
	  ECO_CORNER=$$corner ECO_DATABASE=$$input ECO_SPEF=$(ECO_RESULTS)/source_$$corner.spef \
	    ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_OUTPUT=$(ECO_RESULTS)/6_swap.odb ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	    ECO_SWAP_LOG=$(ECO_REPORTS)/eco_swaps.tsv ECO_FINISH=$$last \
	    $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_swap_$$corner || exit 1; \
	done
else
	ECO_SOURCE=$(ECO_SOURCE) \
	  ECO_SOURCE_SPEF_SLOW=$(ECO_RESULTS)/source_SS.spef ECO_SOURCE_SPEF_FAST=$(ECO_RESULTS)/source_FF.spef \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl NUM_CORES=$(ECO_CORES) RUN_LOG_NAME_STEM=6_eco_repair
endif

$(ECO_RESULTS)/6_final_SS.spef: $(ECO_RESULTS)/6_final.odb $(ECO_STAMPS)/extract.sha
	ECO_DATABASE=$< ECO_SPEF_PREFIX=$(ECO_RESULTS)/6_final_ \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_extract
$(ECO_RESULTS)/6_final_TT.spef $(ECO_RESULTS)/6_final_FF.spef: $(ECO_RESULTS)/6_final_SS.spef ;

# one session for each corner and mode, on the source and on the result
eco_corner = $(word 1,$(subst _, ,$(1)))
eco_mode = $(word 2,$(subst _, ,$(1)))
ECO_TIME = ECO_CORNER=$(call eco_corner,$*) ECO_MODE=$(call eco_mode,$*) \
	ECO_SDC=$(CURDIR)/constraints/$(call eco_mode,$*).sdc ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_REPORT=$@

$(ECO_REPORTS)/before_%.tsv: $(ECO_RESULTS)/source_SS.spef $(ECO_STAMPS)/time.sha
	@mkdir -p $(ECO_REPORTS)
	$(ECO_TIME) ECO_DATABASE=$(ECO_SOURCE)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/source_$(call eco_corner,$*).spef \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_time.tcl NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_before_$*

$(ECO_REPORTS)/after_%.tsv: $(ECO_RESULTS)/6_final_SS.spef $(ECO_STAMPS)/time.sha
	$(ECO_TIME) ECO_DATABASE=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final_$(call eco_corner,$*).spef \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_time.tcl NUM_CORES=1 RUN_LOG_NAME_STEM=6_eco_after_$*

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) NUM_CORES=1 do-gds

ECO_CHECK = tclsh flow/eco_compare.tcl $(ECO_REPORTS) $(ECO_HOLD_TARGET) FF

# accepted only when every corner and mode, timed afresh, is no worse than the source
eco: $(ECO_RESULTS)/6_final.gds $(foreach view,$(ECO_VIEWS),$(ECO_REPORTS)/before_$(view).tsv $(ECO_REPORTS)/after_$(view).tsv)
	@cat $(ECO_REPORTS)/eco_cells.txt $(ECO_REPORTS)/eco_route.txt
	@$(ECO_CHECK) > $(ECO_REPORTS)/eco_summary.txt; status=$$?; cat $(ECO_REPORTS)/eco_summary.txt; exit $$status

eco-check:
	@$(ECO_CHECK)

# the reports as they stand must pass, and each spoiled copy of them must fail
ECO_SPOILED := build/eco/spoiled
eco-check-selftest:
	@tclsh flow/eco_compare.tcl $(ECO_REPORTS) $(ECO_HOLD_TARGET) FF > /dev/null || \
	  { echo "ECO check self-test: the reports of $(ECO_VARIANT) do not pass as they stand"; exit 1; }
	@for case in setup hold slew short missing route; do \
	  rm -rf $(ECO_SPOILED) && mkdir -p $(ECO_SPOILED) && cp $(ECO_REPORTS)/*.tsv $(ECO_REPORTS)/eco_route.txt $(ECO_SPOILED)/; \
	  case $$case in \
	    setup) awk -F '\t' -v OFS='\t' 'NR == FNR { was = $$3; next } { $$3 = was - 0.01 } 1' \
	      $(ECO_REPORTS)/before_SS_func.tsv $(ECO_REPORTS)/after_SS_func.tsv > $(ECO_SPOILED)/after_SS_func.tsv ;; \
	    hold) awk -F '\t' -v OFS='\t' '{ $$5 = -1 } 1' $(ECO_REPORTS)/after_TT_shift.tsv > $(ECO_SPOILED)/after_TT_shift.tsv ;; \
	    slew) awk -F '\t' -v OFS='\t' '{ $$8 = 1 } 1' $(ECO_REPORTS)/after_FF_func.tsv > $(ECO_SPOILED)/after_FF_func.tsv ;; \
	    short) awk -F '\t' -v OFS='\t' '{ $$7 = 1 } 1' $(ECO_REPORTS)/after_FF_shift.tsv > $(ECO_SPOILED)/after_FF_shift.tsv ;; \
	    missing) rm $(ECO_SPOILED)/before_TT_func.tsv ;; \
	    route) sed -i 's/^violations .*/violations 2/' $(ECO_SPOILED)/eco_route.txt ;; \
	  esac; \
	  if tclsh flow/eco_compare.tcl $(ECO_SPOILED) $(ECO_HOLD_TARGET) FF > $(ECO_SPOILED).log; then \
	    echo "ECO check self-test: the spoiled $$case case passed"; exit 1; fi; \
	  echo "ECO check self-test: $$case caught, $$(grep -m1 'ECO FAIL' $(ECO_SPOILED).log)"; \
	done
