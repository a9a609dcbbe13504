source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# tx_wclk
create_clock -name tx_wclk -period 10000 [get_ports tx_wclk]
set_clock_uncertainty -setup 100 [get_clocks tx_wclk]
set_clock_uncertainty -hold 10 [get_clocks tx_wclk]

# rx_wclk0 to rx_wclk3
foreach lane {0 1 2 3} {
  create_clock -name rx_wclk$lane -period 10000 [get_ports rx_wclk$lane]
  set_clock_uncertainty -setup 100 [get_clocks rx_wclk$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_wclk$lane]
}

# scan shift
# the flow leaves both pins free, so that the scan enable tree is buffered and shift paths are repaired
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # test_mode forces every clock gate open and lets the reset ports drive the logic directly
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register files have a typical view only, so their arcs carry 10 percent
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
# a BUFx4 in the neighbouring block drives every input, and every output sees about 20 um of wire and one gate
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
# the register port's neighbour is far away, so its outputs see about 30 um of wire before a repeater
set_load 6 [get_ports {reg_rdata[*] reg_ack}]

# the functional port budgets are kept, which leaves them loose at 10 ns.
# The RMMI budgets count from the mean clock arrival here, because the specification's pin timing covers
# the functional mode only, and the scan shift budgets are held against the mean.

# RMMI receive, from the mean rx_wclk arrival of each lane
foreach lane {0 1 2 3} {
  set rmmi_rx [get_ports [list rmmi_rx_data${lane}\[*\] rmmi_rx_ctrl${lane}\[*\] rmmi_rx_err${lane}\[*\] rmmi_rx_burst${lane}]]
  set lane_mean [at_mean_arrival rx_wclk$lane]
  set_input_delay {*}$lane_mean -max 1400 $rmmi_rx
  set_input_delay {*}$lane_mean -min 0 $rmmi_rx
}

# RMMI transmit, gear and PHY ready, from the mean tx_wclk arrival
set tx_mean [at_mean_arrival tx_wclk]
set rmmi_tx [get_ports rmmi_tx_* -filter "direction == output"]
set_output_delay {*}$tx_mean -max 1550 $rmmi_tx
set_output_delay {*}$tx_mean -min 0 $rmmi_tx
set rmmi_ready [get_ports rmmi_tx_ready*]
set_input_delay {*}$tx_mean -max 1400 $rmmi_ready
set_input_delay {*}$tx_mean -min 0 $rmmi_ready

# upstream channels, from the mean core_clk arrival
set core_mean [at_mean_arrival core_clk]
set upstream_in [get_ports up_* -filter "direction == input"]
set upstream_out [get_ports up_* -filter "direction == output"]
set_input_delay {*}$core_mean -max 400 $upstream_in
set_input_delay {*}$core_mean -min 0 $upstream_in
set_output_delay {*}$core_mean -max 450 $upstream_out
set_output_delay {*}$core_mean -min 0 $upstream_out

# register port
set register_in [get_ports reg_* -filter "direction == input"]
set register_out [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$core_mean -max 550 $register_in
set_input_delay {*}$core_mean -min 0 $register_in
set_output_delay {*}$core_mean -max 550 $register_out
set_output_delay {*}$core_mean -min 0 $register_out

# scan ports, one chain each
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk tx_wclk rx_wclk0 rx_wclk1 rx_wclk2 rx_wclk3}
for {set chain 0} {$chain < 13} {incr chain} {
  set chain_mean [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$chain_mean -max 400 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$chain_mean -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$chain_mean -max 450 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$chain_mean -min 0 [get_ports scan_out\[$chain\]]
}

# resets, each given to its own clock
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock tx_wclk 0 [get_ports tx_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_wclk$lane 0 [get_ports rx_rst_n$lane]
}
set reset_ports [get_ports {core_rst_n tx_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
# the reset ports are asynchronous and reach the logic through the synchronizer bypass, so their delay is bounded
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# the reset ports are held still while shifting, so removal is not timed
set_false_path -hold -from $reset_ports

# crossings between core_clk and the lane clocks
# transmit FIFO entries, write pointer and lane commands cross through synchronizers into tx_wclk, bounded to one core cycle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_wclk]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_wclk]
# read pointer, lane status and tx reset state cross through synchronizers into core_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_wclk] -to [get_clocks core_clk]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks tx_wclk] -to [get_clocks core_clk]
foreach lane {0 1 2 3} {
  # elastic buffer words, write pointer, burst flag and lane reset state cross into core_clk through synchronizers
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_wclk$lane] -to [get_clocks core_clk]
  # hold is meaningless between asynchronous clocks
  set_false_path -hold -from [get_clocks rx_wclk$lane] -to [get_clocks core_clk]
  # core reset state crosses into the lane through a synchronizer
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_wclk$lane]
  # hold is meaningless between asynchronous clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_wclk$lane]
}
