include = ["signoff/courser_spa.limits.toml", "signoff/power_sources.toml"]
design = "build/eco1/design.json"
patience = 4

# ECO 1 on the released block: REPLAY_TIMEOUT writes of 1 to 15 store 16. The RTL and bench are
# the patched copies in build/eco1 (make eco1-copy), and the layout is the ECO stage's, on the
# released routed database.
# The synthesized netlist is the released synthesis with the new cones of the patched copy's
# synthesis (make eco1-reference), the same cones that the ECO puts into the layout. Against the
# patched copy's own synthesis, which ABC maps anew throughout, equiv leaves 30 CRC registers that
# the ECO does not touch undecided even at a patience of 12 (run eco1-equiv-p12). rtl compares the
# layout with the patched RTL itself.
[vars]
reference = "build/eco1/reference"
eco = "build/eco1/results/asap7/courser_spa/eco"
released = "build/flow/results/asap7/courser_spa/eco/6_final.odb"

[files]
synth = "$reference/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# released layout
# The removed cells are the released gates that only the old cones read, as the logic stage lists
# them (6_0_eco1_removed.txt) on the released final database.
[frozen]
start = "$released"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_091563_", "_091566_", "_091567_", "_091569_", "_091570_", "_091572_", "_091573_",
          "_091576_", "_091577_", "_091579_", "_091580_", "_091581_", "_091582_", "_091583_",
          "_091584_", "_091586_", "_091588_", "_091590_", "_091591_", "_091593_", "_091594_",
          "_091596_", "_091597_", "_091599_", "_091600_", "_091602_", "_091603_", "_091605_",
          "_091606_", "_091608_", "_091609_", "_091611_", "_091612_", "_102395_", "_102396_",
          "place12093"]
reason = """The ECO adds the new fan-in cones of the sixteen replay_timeout registers and removes the \
gates that only the old cones read. Every other released cell keeps its place, and the ports, pins, \
outline and clock tree stay as released."""

# own targets
# The new cones have 95 gates in the patched netlist, between the replay_timeout registers and the
# 45 register outputs and ports that they read; the rest allows for antenna diodes and hold buffers
# on the new paths.
[[goal]]
figure = "cells_added"
max = 150

# Sign-off counts 195 nets in the ECO's first release run (r7-eco1): the 64 released nets whose
# pins change (the register inputs, the nets that gain loads in the new cones and those that lose
# the removed gates), the 36 nets of the removed gates and the 95 new nets. The rest allows for the
# held neighbours that the route stage routes again where a new route needs their room. A full
# route of the block changes most of its 76,000 nets and fails here.
[[goal]]
figure = "nets_rerouted"
max = 300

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

[[allow]]
what = "unread_input"
names = ["model_rsp_last"]
reason = "the bridge counts response beats in the model domain itself, so the stream's last flag is not read"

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
        "u_ring_node.req", "u_ring_node.ack",
        "u_ring_node.u_reset_bridge.a_phase", "u_ring_node.u_reset_bridge.a_request",
        "u_ring_node.u_reset_bridge.b_echo", "u_ring_node.u_reset_bridge.b_request"]
reason = """Gray pointers of the two-clock FIFOs, the request and phase levels of the reset bridges, \
the ring request and acknowledge, and the lane overflow flag, each into a two-flop synchronizer"""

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
