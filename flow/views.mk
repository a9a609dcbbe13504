# the hand-off views of the signed database and its sign-off's extraction
VIEWS_SOURCE ?= $(SIGNED_RESULTS)
VIEWS_SPEF_DIR ?= build/signoff/galliwasp/parasitics
VIEWS_DIR := build/views
VIEWS_WORK := build/views_work
VIEWS_THREADS := 1
VIEWS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

VIEWS_DB = $(VIEWS_SOURCE)/6_final.odb
VIEWS_MODELS := func_SS func_TT func_FF shift_SS shift_FF

# cell libraries of each corner, with the register files' typical view at all three
views_libs = $(foreach vt,RVT LVT SLVT,\
  $(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(abspath $(VIEWS_WORK))/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(VIEWS_LIB_DIR)/fakeregfile_128x64.lib $(VIEWS_LIB_DIR)/fakeregfile_64x64.lib

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift, where test_mode
# holds SE high, every gated flop would drop out of the model. The copy loses that condition on the
# falling clock arc only.
$(VIEWS_WORK)/liberty/%.lib: $(VIEWS_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ { falling = 1 } \
	  falling && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { falling = 0; next } \
	  /^ *}/ { falling = 0 } { print }' $< > $@.new
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) -eq $$(( $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.new) + $$(grep -c 'cell (ICG' $<) ))
	mv $@.new $@

VIEWS_SEQ_LIBS = $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,$(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

.PHONY: views
views: $(VIEWS_DIR)/galliwasp.gds $(VIEWS_DIR)/galliwasp.lef $(VIEWS_DIR)/galliwasp.v \
  $(foreach corner,SS TT FF,$(VIEWS_DIR)/galliwasp_$(corner).spef) \
  $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/galliwasp_$(model).sdc $(VIEWS_DIR)/galliwasp_$(model).lib $(VIEWS_DIR)/galliwasp_$(model)_min.lib) \
  $(VIEWS_DIR)/galliwasp_clock_plan.rpt

$(VIEWS_DIR)/galliwasp.gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/galliwasp_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# abstract and netlist need the database alone
$(VIEWS_DIR)/galliwasp.lef $(VIEWS_DIR)/galliwasp.v &: $(VIEWS_DB) flow/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/galliwasp.lef VIEWS_NETLIST=$(VIEWS_DIR)/galliwasp.v \
	$(VIEWS_OPENROAD) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# stand-alone SDC of each mode at each corner, from a session like sign-off's
.SECONDEXPANSION:
$(VIEWS_DIR)/galliwasp_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF_DIR)/$$(call views_corner,$$*).spef constraints/$$(call views_mode,$$*).sdc \
  flow/views_sdc.tcl flow/views_load.tcl $(VIEWS_SEQ_LIBS)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$(call views_corner,$*).spef VIEWS_CORNER=$(call views_corner,$*) \
	VIEWS_LIBS="$(call views_libs,$(call views_corner,$*))" VIEWS_MODE_SDC=constraints/$(call views_mode,$*).sdc \
	VIEWS_WORK=$(VIEWS_WORK) VIEWS_SDC_OUT=$@ VIEWS_MODEL_SDC_OUT=$(VIEWS_WORK)/galliwasp_$*.model.sdc \
	$(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# timing model of each mode at each corner, one corner a session, from the stand-alone SDC without
# drivers on the clock ports, with its copy for min analysis
$(VIEWS_DIR)/galliwasp_%.lib $(VIEWS_DIR)/galliwasp_%_min.lib &: $(VIEWS_DIR)/galliwasp_%.sdc flow/views_model.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$(call views_corner,$*).spef \
	VIEWS_LIBS="$(call views_libs,$(call views_corner,$*))" VIEWS_SDC=$(VIEWS_WORK)/galliwasp_$*.model.sdc \
	VIEWS_MODEL_NAME=galliwasp_$* VIEWS_LIB_OUT=$(VIEWS_DIR)/galliwasp_$*.lib \
	$(VIEWS_OPENROAD) flow/views_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }

# the clock plan report at the slow corner, on the sign-off's extraction
$(VIEWS_DIR)/galliwasp_clock_plan.rpt: $(VIEWS_DB) $(VIEWS_SPEF_DIR)/SS.spef flow/clock_plan.tcl
	$(MAKE) --no-print-directory clock-plan CLOCK_PLAN_CORES=1 CLOCK_PLAN_DB=$(abspath $(VIEWS_DB)) \
	CLOCK_PLAN_SPEF=$(abspath $(VIEWS_SPEF_DIR)/SS.spef) CLOCK_PLAN_WORK=$(abspath $(VIEWS_WORK))/clock_plan \
	CLOCK_PLAN_REPORT=$(abspath $@)

# own checks of the views
VIEWS_CHECK := $(VIEWS_WORK)/check
VIEWS_STA = sta -no_init -no_splash -exit

# a model may read up to this much better or worse than the block, as derived in Checks of the hand-off views
VIEWS_OPTIMISTIC_PS ?= 10
VIEWS_LOOSE_OPTIMISTIC_PS ?= 30
VIEWS_PESSIMISTIC_PS ?= 60
VIEWS_LOOSE := scan_in* scan_out*
VIEWS_COMPARE = VIEWS_OPTIMISTIC_PS=$(VIEWS_OPTIMISTIC_PS) VIEWS_PESSIMISTIC_PS=$(VIEWS_PESSIMISTIC_PS) \
  VIEWS_LOOSE="$(VIEWS_LOOSE)" VIEWS_LOOSE_OPTIMISTIC_PS=$(VIEWS_LOOSE_OPTIMISTIC_PS) tclsh tests/views/compare_slack.tcl

.PHONY: views-check views-selftest
views-check: $(VIEWS_CHECK)/lef.rpt $(foreach model,$(VIEWS_MODELS),$(VIEWS_CHECK)/model_$(model).rpt)
	@cat $^ | grep -E '^(LEF|MODEL) CHECK'

$(VIEWS_CHECK)/lef.rpt: $(VIEWS_DIR)/galliwasp.lef $(VIEWS_DB) tests/views/check_lef.tcl
	@mkdir -p $(@D)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$< VIEWS_REPORT=$@.new $(VIEWS_OPENROAD) tests/views/check_lef.tcl > $(VIEWS_CHECK)/lef.log 2>&1 \
	  || { cat $(VIEWS_CHECK)/lef.log | grep -v STA-1212 | tail -20; exit 1; }
	mv $@.new $@

# port slack of the flat block, read with the mode's own SDC as sign-off reads it
$(VIEWS_CHECK)/flat_%.tsv: $(VIEWS_DB) $(VIEWS_SPEF_DIR)/$$(call views_corner,$$*).spef constraints/$$(call views_mode,$$*).sdc \
  tests/views/port_slack.tcl $(VIEWS_SEQ_LIBS)
	@mkdir -p $(@D)
	VIEWS_SIDE=flat VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$(call views_corner,$*).spef \
	VIEWS_LIBS="$(call views_libs,$(call views_corner,$*))" VIEWS_SDC=constraints/$(call views_mode,$*).sdc VIEWS_SLACK_OUT=$@.new \
	$(VIEWS_OPENROAD) tests/views/port_slack.tcl > $(VIEWS_CHECK)/flat_$*.log 2>&1 || { grep -v STA-1212 $(VIEWS_CHECK)/flat_$*.log | tail -20; exit 1; }
	mv $@.new $@

# the same ports through the timing model, one instance in a wrapper, with the stand-alone SDC
$(VIEWS_CHECK)/model_%.tsv: $(VIEWS_DIR)/galliwasp_%.lib $(VIEWS_DIR)/galliwasp_%_min.lib $(VIEWS_DIR)/galliwasp_%.sdc \
  tests/views/port_slack.tcl tests/views/wrapper.tcl
	@mkdir -p $(@D)
	tclsh tests/views/wrapper.tcl $< $(VIEWS_CHECK)/wrapper_$*.v
	VIEWS_SIDE=model VIEWS_MODEL=$< VIEWS_MODEL_MIN=$(VIEWS_DIR)/galliwasp_$*_min.lib VIEWS_WRAPPER=$(VIEWS_CHECK)/wrapper_$*.v \
	VIEWS_SDC=$(VIEWS_DIR)/galliwasp_$*.sdc \
	VIEWS_LIBS="$(call views_libs,$(call views_corner,$*))" VIEWS_SLACK_OUT=$@.new \
	$(VIEWS_STA) tests/views/port_slack.tcl > $(VIEWS_CHECK)/model_$*.log 2>&1 || { grep -v 1212 $(VIEWS_CHECK)/model_$*.log | tail -20; exit 1; }
	mv $@.new $@

$(VIEWS_CHECK)/model_%.rpt: $(VIEWS_CHECK)/flat_%.tsv $(VIEWS_CHECK)/model_%.tsv tests/views/compare_slack.tcl
	$(VIEWS_COMPARE) $(VIEWS_CHECK)/flat_$*.tsv $(VIEWS_CHECK)/model_$*.tsv $@.new > /dev/null || { cat $@.new; exit 1; }
	mv $@.new $@

# each check must fail on a broken view: a moved pin, a missing pin, a missing M8 obstruction,
# supply pins on M8, and a model whose reg_req setup arc is 100 ps larger for a rising input
VIEWS_SELFTEST := $(VIEWS_CHECK)/selftest
views-selftest: $(VIEWS_DIR)/galliwasp.lef $(VIEWS_DIR)/galliwasp_func_SS.lib $(VIEWS_DIR)/galliwasp_func_SS_min.lib \
  $(VIEWS_DIR)/galliwasp_func_SS.sdc $(VIEWS_CHECK)/flat_func_SS.tsv
	@mkdir -p $(VIEWS_SELFTEST)
	awk '/^  PIN reg_ack$$/ { moving = 1 } moving && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; moving = 0; $$0 = "        " $$0 } { print }' $< > $(VIEWS_SELFTEST)/moved_pin.lef
	awk '/^  PIN scan_en$$/ { skip = 1 } !skip { print } /^  END scan_en$$/ { skip = 0 }' $< > $(VIEWS_SELFTEST)/missing_pin.lef
	awk '/^    LAYER M8 ;$$/ && obstruction { getline; next } /^  OBS$$/ { obstruction = 1 } { print }' $< > $(VIEWS_SELFTEST)/missing_obstruction.lef
	awk '/^  PIN V(DD|SS)$$/ { supply = 1 } /^  END V(DD|SS)$$/ { supply = 0 } supply { sub(/LAYER M9/, "LAYER M8") } { print }' $< > $(VIEWS_SELFTEST)/supply_on_m8.lef
	@for broken in moved_pin missing_pin missing_obstruction supply_on_m8; do \
	  if cmp -s $< $(VIEWS_SELFTEST)/$$broken.lef; then echo "views self-test: $$broken.lef is not broken"; exit 1; fi; \
	  if VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_SELFTEST)/$$broken.lef VIEWS_REPORT=$(VIEWS_SELFTEST)/$$broken.rpt \
	    $(VIEWS_OPENROAD) tests/views/check_lef.tcl > $(VIEWS_SELFTEST)/$$broken.log 2>&1; then \
	    echo "views self-test: the LEF check passed $$broken.lef"; exit 1; fi; \
	  grep -q '^LEF CHECK FAIL' $(VIEWS_SELFTEST)/$$broken.rpt || { echo "views self-test: no verdict on $$broken.lef"; exit 1; }; \
	  echo "views self-test: $$broken.lef caught: $$(grep -m1 '^miss:' $(VIEWS_SELFTEST)/$$broken.rpt)"; \
	done
	tclsh tests/views/break_model.tcl $(VIEWS_DIR)/galliwasp_func_SS.lib $(VIEWS_SELFTEST)/late_setup.lib reg_req 100
	tclsh tests/views/wrapper.tcl $(VIEWS_SELFTEST)/late_setup.lib $(VIEWS_SELFTEST)/wrapper.v
	VIEWS_SIDE=model VIEWS_MODEL=$(VIEWS_SELFTEST)/late_setup.lib VIEWS_MODEL_MIN=$(VIEWS_DIR)/galliwasp_func_SS_min.lib \
	VIEWS_WRAPPER=$(VIEWS_SELFTEST)/wrapper.v \
	VIEWS_SDC=$(VIEWS_DIR)/galliwasp_func_SS.sdc VIEWS_LIBS="$(call views_libs,SS)" VIEWS_SLACK_OUT=$(VIEWS_SELFTEST)/late_setup.tsv \
	$(VIEWS_STA) tests/views/port_slack.tcl > $(VIEWS_SELFTEST)/late_setup.log 2>&1
	@if $(VIEWS_COMPARE) $(VIEWS_CHECK)/flat_func_SS.tsv $(VIEWS_SELFTEST)/late_setup.tsv $(VIEWS_SELFTEST)/late_setup.rpt > /dev/null; then \
	  echo "views self-test: the model check passed a model with reg_req 100 ps late"; exit 1; fi
	@echo "views self-test: late reg_req setup caught: $$(grep -m1 '^miss:' $(VIEWS_SELFTEST)/late_setup.rpt)"
	@if $(VIEWS_COMPARE) $(VIEWS_CHECK)/flat_func_SS.tsv $(VIEWS_SELFTEST)/no_such.tsv $(VIEWS_SELFTEST)/missing.rpt > /dev/null 2>&1; then \
	  echo "views self-test: the model check passed without a model"; exit 1; fi
	@echo "views self-test: a missing model was caught"
	@echo "views self-test: every broken view was caught"

# the flat timing takes minutes a corner, so its slack files stay
.SECONDARY: $(foreach model,$(VIEWS_MODELS),$(VIEWS_CHECK)/flat_$(model).tsv $(VIEWS_CHECK)/model_$(model).tsv)
