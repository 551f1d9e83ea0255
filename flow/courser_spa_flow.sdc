source $::env(COURSER_FUNC_SDC)

# scan controls
# The flow leaves scan_en and scan_in free, so that repair buffers their nets and the shift paths
# get hold repair. Sign-off holds them by case analysis in each mode's own SDC. test_mode stays at
# 0 as in the functional mode, since with it free each reset port reaches every register through
# its synchronizer's bypass mux (-355 ps against the 700 ps reset bound after the clock tree).
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 444.5 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
# scan_en is static in both signed-off modes, so only its net's load and slew are repaired. Timed
# at core_clk, the 15,800 scan enable pins took 17,460 setup misses at global route.
set_false_path -from [get_ports scan_en]
# scan_in is timed at the 10 ns scan clock in shift mode. Against core_clk and the 700 ps crossing
# bound its setup would fail by 375 ps, so only its hold is repaired here.
set_false_path -setup -from [get_ports {scan_in[*]}]
