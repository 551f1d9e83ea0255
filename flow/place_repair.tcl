# setup repair before legalization
# Timing-driven placement alone leaves the tag store paths up to about 100 ps short at SS, so
# they are sized and buffered here against the placed wires, well ahead of the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# port buffers and repair buffers join the supplies
global_connect
