# scan clock
# The test controller drives all twelve clock ports from the one scan clock during shift.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk[*] tx_clk model_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# The test controller holds scan_en and test_mode high for the whole shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# ports, half the scan period on the tester
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_clock -max 5000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# functional paths
# scan_en at 1 selects SI in every scan flop, so no D pin captures during shift. The scan shift
# check moves its patterns through every chain of the final netlist on the SI pins alone.
# covered by the scan shift check's disturbed shift (checks/scan_shift.sh)
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]

# scan_en also reaches the SE pin of every clock gate and holds the gate open, so the enables
# decide nothing during shift.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]

# test_mode at 1 passes each reset port straight to its domain, so the synchronizer flops drive
# nothing during shift. They are on no chain either.
# covered by the scan shift check's disturbed shift (checks/scan_shift.sh)
set_false_path -to [get_cells {u_*_rst.stage* g_lane*.u_rx_rst.stage*}]

# The memories are on no chain, and their outputs reach only D pins, other memories and
# model_req_data, so what shift writes into them is never read back.
# covered by the scan shift check's disturbed shift (checks/scan_shift.sh)
set_false_path -to [get_cells -filter "ref_name =~ fake*" *]

# The tester observes only scan_out during shift. The other outputs follow the shifted state,
# which has no functional meaning.
set_false_path -to [get_ports {tx_ctl[*] tx_data[*] model_req_valid model_req_data[*] model_req_last model_rsp_ready trace_out[*] ring_out[*]}]
