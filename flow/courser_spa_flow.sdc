source $::env(COURSER_FUNC_SDC)

# scan controls
# The flow leaves scan_en, test_mode and scan_in free, so that repair buffers their nets and the
# shift paths get hold repair. Sign-off holds them by case analysis in each mode's own SDC.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 444.5 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode scan_in[*]}]
# scan_en and test_mode are static in both signed-off modes, so only their nets' load and slew
# are repaired. Timed at core_clk, the 15,800 scan enable pins took 17,460 setup misses at
# global route, and test_mode reaches model_rsp_ready through the reset bypass.
set_false_path -from [get_ports {scan_en test_mode}]
# With test_mode free, each reset port also reaches the outputs through its synchronizer's bypass
# mux. That path does not exist in the functional mode, where test_mode is 0.
set_false_path -from [get_ports {core_rst_n rx_rst_n[*] tx_rst_n model_rst_n ring_rst_n}] -to [all_outputs]
