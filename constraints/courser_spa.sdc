# clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk_$lane -period 999.7 [get_ports "rx_clk\[$lane\]"]
}
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
create_clock -name model_clk -period 8000 [get_ports model_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk_* tx_clk}]
set_clock_uncertainty -setup 240 [get_clocks model_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# The test controller holds scan_en and test_mode low outside scan.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The tester leaves scan_in static outside scan, so it launches nothing in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# receive lanes, at the lane clock pin
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_inputs [list "rx_valid\[$lane\]" "rx_ctl\[$lane\]" "rx_rst_n\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend lane_inputs "rx_data\[$bit\]"
  }
  set_input_delay -clock rx_clk_$lane -max 400 [get_ports $lane_inputs]
  set_input_delay -clock rx_clk_$lane -min 60 [get_ports $lane_inputs]
}

# transmit lanes, at the tx_clk pin
set_output_delay -clock tx_clk -max 350 [get_ports {tx_ctl[*] tx_data[*]}]
set_output_delay -clock tx_clk -min -30 [get_ports {tx_ctl[*] tx_data[*]}]

# model streams
set model_clock [at_mean_arrival model_clk]
set model_inputs [get_ports {model_req_ready model_rsp_valid model_rsp_data[*] model_rsp_last}]
set model_outputs [get_ports {model_req_valid model_req_data[*] model_req_last model_rsp_ready}]
set_input_delay {*}$model_clock -max 4000 $model_inputs
set_input_delay {*}$model_clock -min 0 $model_inputs
set_output_delay {*}$model_clock -max 4000 $model_outputs
set_output_delay {*}$model_clock -min 0 $model_outputs

# trace bus
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 490 [get_ports {trace_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {trace_in[*]}]
set_output_delay {*}$core_clock -max 400 [get_ports {trace_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {trace_out[*]}]

# register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 5000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out[*]}]

# scan outputs
set_output_delay {*}$core_clock -max 444.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
# A chain reaches scan_out only while scan_en is high, so the port carries no functional data.
set_false_path -to [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core_clock 0 [get_ports core_rst_n]
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
set_input_delay {*}$model_clock 0 [get_ports model_rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set reset_ports [get_ports {core_rst_n rx_rst_n[*] tx_rst_n model_rst_n ring_rst_n}]
# Each reset port is asserted asynchronously and released through a two-flop synchronizer in its
# own domain, so its path is bounded instead of timed to a clock edge.
set_max_delay 700 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clock domain crossings
# Every path between core_clk and another clock is a Gray pointer, a synchronized level or held
# data qualified by one, so it is bounded in delay and has no hold check.
foreach clock {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 rx_clk_5 rx_clk_6 rx_clk_7 tx_clk
               model_clk ring_clk} {
  set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
  set_max_delay 700 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
}
