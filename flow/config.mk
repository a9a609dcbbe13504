export DESIGN_NAME = galliwasp
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_TEST_PINS_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
# the platform sets DONT_USE_CELLS after this file, hence the override.
# DFFHQx4 has no scan twin, and ICG cells come only from the clock_gate wrapper.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
# the kit's adder cells (FAx1, HAxp5) are too slow for 1 GHz at the slow corner
export ADDER_MAP_FILE :=
ifneq ($(EB_DEPTH),)
export VERILOG_TOP_PARAMS = EB_DEPTH $(EB_DEPTH)
endif

# register files, black boxes with the kit's views
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the outline frozen with the RTL (56% utilization at RTL freeze, see the specification's RTL freeze
# section): a die of 158.423 x 106.341 um and a core of 2,893 sites by 385 rows at 1.08 um from the
# lower left corner. It is pinned here, since a utilization setting would resize the die whenever the
# synthesized area moves.
export DIE_AREA = 0 0 158.423 106.341
export CORE_AREA = 1.08 1.08 157.302 105.030
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
# scan flops go in before the core is sized, so that their area counts in the utilization
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export POST_TAPCELL_TCL = $(FLOW_DIR)/clock_gates.tcl
export PDN_TCL = $(FLOW_DIR)/power.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# clock tree
# the trunk script builds every root named after -clk_nets, and stops the stage if a net that drives
# clock sinks is missing from the list, because the tree builder leaves unlisted nets unbuffered
export PRE_CTS_TCL = $(FLOW_DIR)/cts_trunk.tcl
export CTS_ARGS = -clk_nets {core_clk_rx_tap core_clk_tx_tap core_clk_buf_tap core_clk_sm_tap \
  tx_wclk_free_tap tx_wclk_lane0_tap tx_wclk_lane1_tap tx_wclk_lane2_tap tx_wclk_lane3_tap \
  rx_wclk0_tap rx_wclk1_tap rx_wclk2_tap rx_wclk3_tap} \
  -sink_clustering_enable
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SCAN_RESTITCH_TCL = $(FLOW_DIR)/scan_restitch.tcl
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
# repair keeps 15 ps of hold over the estimate, since the first routed pass missed hold at the fast corner by
# 13 ps with it. At zero skew a scan link's own slack lies around that margin, so the chains are put in clock
# order after the tree and short links get an RVT launch flop (scan_restitch.tcl) rather than a hold cell.
export HOLD_SLACK_MARGIN = 15

# global route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
