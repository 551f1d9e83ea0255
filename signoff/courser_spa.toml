include = ["signoff/courser_spa.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# Synthesis from the flow, the layout from the post-route ECO stage; -D final=... runs the logic
# checks on an earlier stage.
[vars]
results = "build/flow/results/asap7/courser_spa/base"
eco = "build/flow/results/asap7/courser_spa/eco"
final = "build/flow/results/asap7/courser_spa/eco/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/courser_spa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/courser_spa_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.u_buffer.rd_gray", "g_lane[*].u_lane_rx.u_buffer.wr_gray",
        "g_lane[*].u_lane_rx.u_buffer.wr_overflow",
        "g_lane[*].u_lane_rx.u_buffer.u_bridge.a_phase", "g_lane[*].u_lane_rx.u_buffer.u_bridge.a_request",
        "g_lane[*].u_lane_rx.u_buffer.u_bridge.b_echo", "g_lane[*].u_lane_rx.u_buffer.u_bridge.b_request",
        "u_tx_fifo.rd_gray", "u_tx_fifo.wr_gray",
        "u_tx_fifo.u_bridge.a_phase", "u_tx_fifo.u_bridge.a_request",
        "u_tx_fifo.u_bridge.b_echo", "u_tx_fifo.u_bridge.b_request",
        "u_model_bridge.u_req_fifo.rd_gray", "u_model_bridge.u_req_fifo.wr_gray",
        "u_model_bridge.u_rsp_fifo.rd_gray", "u_model_bridge.u_rsp_fifo.wr_gray",
        "u_model_bridge.u_reset_bridge.a_phase", "u_model_bridge.u_reset_bridge.a_request",
        "u_model_bridge.u_reset_bridge.b_echo", "u_model_bridge.u_reset_bridge.b_request",
        "u_model_bridge.model_in_reset",
        "u_ring_node.req", "u_ring_node.ack",
        "u_ring_node.u_reset_bridge.a_phase", "u_ring_node.u_reset_bridge.a_request",
        "u_ring_node.u_reset_bridge.b_echo", "u_ring_node.u_reset_bridge.b_request"]
reason = """Gray pointers of the two-clock FIFOs, the request and phase levels of the reset bridges, \
the ring request and acknowledge, the lane overflow flag, and the model reset level that clears the \
FLUSH count, each into a two-flop synchronizer"""

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.u_buffer.g_entry[*].word"]
reason = "elastic buffer words, read by the core only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry[*].word"]
reason = "transmit FIFO words, read by tx_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_wdata", "u_ring_node.access_addr"]
reason = "a ring access held by ring_clk and taken by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
reason = "read data held by the core and taken by ring_clk when the synchronized acknowledge rises"

# Each reset is asserted asynchronously and released through its domain's synchronizer. In shift
# mode test_mode bypasses the synchronizers, which only the shift simulation covers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.stage"]
modes = ["func"]
reason = "core reset, released by the core_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["g_lane[*].u_rx_rst.stage"]
modes = ["func"]
reason = "each lane's reset, released by its rx_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_rst.stage"]
modes = ["func"]
reason = "transmit reset, released by the tx_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["model_rst_n"]
to = ["u_model_rst.stage"]
modes = ["func"]
reason = "model reset, released by the model_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst.stage"]
modes = ["func"]
reason = "ring reset, released by the ring_clk synchronizer"

# faults that the bench items must catch, each the fault the item was written for
[[fault]]
patch = "tb/faults/restart_ack_race.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tb/faults/timer_ack_race.patch"
fails = "bench:run/test=link_errors"

[[fault]]
patch = "tb/faults/model_reset_cut_response.patch"
fails = "bench:run/test=reset_model"

[[fault]]
patch = "tb/faults/older_flush_answer.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tb/faults/request_beat_in_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tb/faults/lane_wait_on_count.patch"
fails = "bench:run/test=reset_lane"

[[fault]]
patch = "tb/faults/lane_wait_on_count_depth12.patch"
fails = "bench:run/test=reset_lane"

[[fault]]
patch = "tb/faults/lane_wait_from_marker.patch"
fails = "bench:run/test=reset_lane"

[[fault]]
patch = "tb/faults/lane_wait_from_marker_depth12.patch"
fails = "bench:run/test=reset_lane"

[[fault]]
patch = "tb/faults/flush_answer_untagged.patch"
fails = "bench:run/test=reset_model"

[[fault]]
patch = "tb/faults/flush_count_restart.patch"
fails = "bench:run/test=reset_core"
