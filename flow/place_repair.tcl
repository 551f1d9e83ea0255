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

# port buffers and repair buffers join the supplies
global_connect
