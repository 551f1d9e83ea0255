source $::env(COURSER_FUNC_SDC)

# scan controls
# The flow leaves scan_en, test_mode and scan_in free, so that repair buffers their nets and the
# shift paths get hold repair. Sign-off holds them by case analysis in each mode's own SDC.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 444.5 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode scan_in[*]}]
# test_mode is static in both modes. It reaches ports through the reset bypass, so only its
# net's load and slew are repaired.
set_false_path -from [get_ports test_mode]
