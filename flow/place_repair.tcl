# setup repair before legalization
# Timing-driven placement alone leaves the tag store paths up to about 100 ps short at SS, so
# they are sized and buffered here against the placed wires, well ahead of the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# test_mode port buffer
# buffer_ports skips an input held by case analysis, so test_mode gets its buffer here.
set test_mode_net [get_nets test_mode]
if {[llength [get_pins -quiet -of_objects $test_mode_net]] > 1} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $test_mode_net \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
}

# test_mode fan-out
# Under case analysis test_mode's nets are constant, and repair_design passes over constant nets:
# in run full-1 an INVx1 behind test_mode drove 16 loads down the west edge at 524 ps of slew at
# SS, and a NAND2x1 another 8 (25 of sign-off's 96 slew misses). Both modes switch test_mode, so
# its nets are repaired here with it free; timing repair keeps it at 0 as before.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# port buffers and repair buffers join the supplies
global_connect
