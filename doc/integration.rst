Courser-SPA integration
=======================

Courser-SPA (top module ``courser_spa``) is one link port of the emulator
interface chip, delivered as a flat hard block in ASAP7. The receive and
transmit lanes face the PHY on the west edge, the model streams leave on the
east edge, and the trace bus passes through the block from the north edge to
the south edge. Sign-off is at SS (0.63 V, 100 C), with TT and FF judged as
well. Its function, ports and registers are specified in
*Courser-SPA design plan* and *Courser-SPA interface*.

The layout, the views and the tables below are those of release 1.5, the
signed-off release, built by run r15 (``make signoff`` of a clean clone of
commit c3ebbc2 from an empty build folder, moved forward to commit 48b7515,
which adds testbench items, before its sign-off run, and ``make handoff`` on its
build, see *FLUSH count, run r15* in runs). It meets setup and hold at SS, TT
and FF in both modes, with func setup +20.5 ps at SS and func hold +4.7 ps at FF
at worst. Clock slew, static drop, the skew and insertion limits of every clock
tree and every other sign-off check pass as well, and DRC is clean on every
window that its draw judged. The clock arrivals, the static drop, the outline,
macro, pin, scan chain and feed point tables and the views named below come from
run r15.

Outline and layers
------------------

.. list-table:: Outline, run r15
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 198.18 x 239.76 um (47,515.6 um2), origin at the south-west corner
   * - Core
     - 196.02 x 237.60 um, inset 1.08 um from every die edge, height over
       width 1.212
   * - Utilization
     - 52.94% at the floorplan (``make outline-check``), 55.43% in the final
       database (sign-off)
   * - Placed cells
     - 74,654 (sign-off's count)
   * - Macros
     - 13, listed below
   * - Signal routing
     - M2 to M7, top routing layer M7. No signal wire on M1, M8 or M9.
   * - Supply
     - M8 and M9 straps over the whole core, macros included
   * - Signal pins
     - M4 on the west and east edges, M5 on the north and south edges, each
       0.024 x 0.2 um
   * - Supply pins
     - VDD and VSS, 20 vertical M9 straps each, 1.6 um wide and 237.6 um long

The signal pins, supply pins and macro sizes were read from run r15's final
database by scripts/integration_tables.tcl.

.. list-table:: Macros, run r15
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Size (um)
   * - ``fakeram7_64x256``
     - 4
     - Receive buffers of the four virtual lanes
     - 33.25 x 46.8
   * - ``fakeram_256x128``
     - 4
     - Replay buffer (two halves), read payload, write payload
     - 16.72 x 84.0
   * - ``fakeram_256x64``
     - 1
     - Tag store header
     - 16.72 x 42.0
   * - ``fakeregfile_64x64``
     - 4
     - Model request and response FIFOs, two halves each
     - 8.36 x 28.0

Ports
-----

The ports are placed from the pin order file flow/courser_spa.pins. Positions
are pin centres in um along the edge, counted from the south end of the west
and east edges and from the west end of the north and south edges. Bus bits
rise with position, so bit 0 is nearest that end. The positions were read from
run r15's final database by scripts/integration_tables.tcl.

West edge
~~~~~~~~~

The west edge holds eight lane slices in PHY bump order, lane 0 at the south,
with ``tx_clk`` and ``tx_rst_n`` at the middle of the edge. The pins are on M4
at a pitch of 0.384 to 0.432 um.

.. list-table:: West edge, south to north
   :header-rows: 1

   * - Group
     - Ports
     - From
     - To
   * - Lane 0
     - ``rx_valid[0]`` to ``tx_data[31]``
     - 4.188
     - 32.652
   * - Lane 1
     - ``rx_valid[1]`` to ``tx_data[63]``
     - 33.084
     - 61.500
   * - Lane 2
     - ``rx_valid[2]`` to ``tx_data[95]``
     - 61.932
     - 90.396
   * - Lane 3
     - ``rx_valid[3]`` to ``tx_data[127]``
     - 90.828
     - 119.244
   * - Transmit clock
     - ``tx_clk``, ``tx_rst_n``
     - 119.676
     - 120.108
   * - Lane 4
     - ``rx_valid[4]`` to ``tx_data[159]``
     - 120.492
     - 148.956
   * - Lane 5
     - ``rx_valid[5]`` to ``tx_data[191]``
     - 149.388
     - 177.804
   * - Lane 6
     - ``rx_valid[6]`` to ``tx_data[223]``
     - 178.236
     - 206.700
   * - Lane 7
     - ``rx_valid[7]`` to ``tx_data[255]``
     - 207.084
     - 235.548

Every slice has the same order. The positions are those of lane 0.

.. list-table:: Lane slice n, south to north
   :header-rows: 1

   * - Ports
     - Dir
     - Lane 0 from
     - Lane 0 to
   * - ``rx_valid[n]``
     - in
     - 4.188
     -
   * - ``rx_ctl[n]``
     - in
     - 4.620
     -
   * - ``rx_data[32n]`` to ``rx_data[32n+31]``
     - in
     - 5.052
     - 18.012
   * - ``rx_clk[n]``
     - in
     - 18.444
     -
   * - ``rx_rst_n[n]``
     - in
     - 18.828
     -
   * - ``tx_ctl[n]``
     - out
     - 19.260
     -
   * - ``tx_data[32n]`` to ``tx_data[32n+31]``
     - out
     - 19.692
     - 32.652

East edge
~~~~~~~~~

The pins are on M4 at a pitch of 0.864 to 0.912 um.

.. list-table:: East edge, south to north
   :header-rows: 1

   * - Ports
     - Dir
     - From
     - To
   * - ``model_clk``
     - in
     - 4.428
     -
   * - ``model_rst_n``
     - in
     - 5.340
     -
   * - ``model_req_valid``
     - out
     - 6.204
     -
   * - ``model_req_ready``
     - in
     - 7.068
     -
   * - ``model_req_last``
     - out
     - 7.932
     -
   * - ``model_req_data[0]`` to ``model_req_data[127]``
     - out
     - 8.844
     - 120.300
   * - ``model_rsp_valid``
     - in
     - 121.212
     -
   * - ``model_rsp_ready``
     - out
     - 122.076
     -
   * - ``model_rsp_last``
     - in
     - 122.940
     -
   * - ``model_rsp_data[0]`` to ``model_rsp_data[127]``
     - in
     - 123.852
     - 235.308

North edge
~~~~~~~~~~

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Ports
     - Dir
     - From
     - To
   * - ``trace_in[0]`` to ``trace_in[271]``
     - in
     - 54.156
     - 107.964

The pins are on M5 at a pitch of 0.192 to 0.240 um, over the macro block.

South edge
~~~~~~~~~~

The south edge holds the register ring at its west end, the trace bus output
split by ``core_clk`` and ``core_rst_n`` so that the core clock enters near
the middle of the edge, and the scan ports at its east end. The pins are on M5.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Ports
     - Dir
     - From
     - To
   * - ``ring_clk``
     - in
     - 4.716
     -
   * - ``ring_rst_n``
     - in
     - 6.204
     -
   * - ``ring_in[0]`` to ``ring_in[15]``
     - in
     - 7.692
     - 29.772
   * - ``ring_out[0]`` to ``ring_out[15]``
     - out
     - 31.260
     - 53.340
   * - ``trace_out[0]`` to ``trace_out[207]``
     - out
     - 54.156
     - 94.956
   * - ``core_clk``
     - in
     - 95.148
     -
   * - ``core_rst_n``
     - in
     - 95.340
     -
   * - ``trace_out[208]`` to ``trace_out[271]``
     - out
     - 95.532
     - 107.964
   * - ``scan_en``
     - in
     - 109.308
     -
   * - ``test_mode``
     - in
     - 111.852
     -
   * - ``scan_in[0]`` to ``scan_in[15]``
     - in
     - 114.396
     - 152.364
   * - ``scan_out[0]`` to ``scan_out[15]``
     - out
     - 154.908
     - 192.924

Port timing
-----------

The budgets are those of constraints/courser_spa.sdc (func) and
constraints/courser_spa_shift.sdc (shift), and the sign-off limits hold the
same values. In both modes every input is timed with a ``BUFx4_ASAP7_75t_R``
driving it and every output drives 10 fF. Delays against the *pin* count from
the clock at the block's clock port. Delays against the *mean* count from the
mean arrival of that clock at the block's registers, at each corner.

.. list-table:: Port budgets, func
   :header-rows: 1

   * - Ports
     - Clock
     - Against
     - Input delay, min and max
     - Output delay, min and max
   * - ``rx_valid[n]``, ``rx_ctl[n]``, ``rx_data`` of lane n, ``rx_rst_n[n]``
     - ``rx_clk[n]``
     - pin
     - 60 ps, 400 ps
     -
   * - ``tx_ctl``, ``tx_data``
     - ``tx_clk``
     - pin
     -
     - -30 ps (30 ps hold), 350 ps
   * - ``model_req_ready``, ``model_rsp_valid``, ``model_rsp_data``,
       ``model_rsp_last``
     - ``model_clk``
     - mean
     - 0, 4.0 ns
     -
   * - ``model_req_valid``, ``model_req_data``, ``model_req_last``,
       ``model_rsp_ready``
     - ``model_clk``
     - mean
     -
     - 0, 4.0 ns
   * - ``trace_in``
     - ``core_clk``
     - mean
     - 0, 490 ps
     -
   * - ``trace_out``
     - ``core_clk``
     - mean
     -
     - 0, 400 ps
   * - ``ring_in``
     - ``ring_clk``
     - mean
     - 0, 5.0 ns
     -
   * - ``ring_out``
     - ``ring_clk``
     - mean
     -
     - 0, 5.0 ns
   * - ``core_rst_n``, ``tx_rst_n``, ``model_rst_n``, ``ring_rst_n``
     - own domain
     - mean (``tx_rst_n`` pin)
     - 0
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - static
     -
     - held at 0
     -
   * - ``scan_out``
     - ``core_clk``
     - mean
     -
     - 0, 444.5 ps, false path

Every reset port is also bounded by a maximum delay of 700 ps with clock
latency ignored and no hold check, because it is released through a
synchronizer. ``scan_out`` is a false path in func mode since a chain reaches it
only while ``scan_en`` is 1.

.. list-table:: Port budgets, shift
   :header-rows: 1

   * - Ports
     - Clock
     - Against
     - Input delay, min and max
     - Output delay, min and max
   * - Every clock port
     - ``scan_clk``, 10 ns
     -
     -
     -
   * - ``scan_en``, ``test_mode``
     - static
     -
     - held at 1
     -
   * - ``scan_in`` and every other input
     - ``scan_clk``
     - mean
     - 0, 5.0 ns
     -
   * - ``scan_out``
     - ``scan_clk``
     - mean
     -
     - 0, 5.0 ns
   * - Every other output
     - ``scan_clk``
     - mean
     -
     - 0, 5.0 ns, false path

The tester observes only ``scan_out`` during shift, so the other outputs are
false paths in that mode.

The block's constraints reach the mean arrival through a procedure of the
sign-off command, which the top does not have. The standalone SDCs of the
hand-off therefore state every port delay as a plain value, one file for each
mode and corner. Each value counts from the arrival at the register that the
block's constraints count from at that corner, which differs between SS, TT
and FF. The budgets against the pin keep their values.

Clocks
------

The functional clocks are asynchronous to each other. Every crossing inside
the block is a Gray pointer, a synchronized level or held data qualified by
one, so the top needs no phase relation between any two of them.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port and edge
     - Period
     - Setup and hold uncertainty
   * - ``core_clk``
     - ``core_clk``, south
     - 889 ps
     - 26.67 ps, 8 ps
   * - ``rx_clk_0`` to ``rx_clk_7``
     - ``rx_clk[7:0]``, west
     - 999.7 ps (1.0 GHz + 300 ppm)
     - 30 ps, 8 ps
   * - ``tx_clk``
     - ``tx_clk``, west
     - 1000 ps
     - 30 ps, 8 ps
   * - ``model_clk``
     - ``model_clk``, east
     - 8.0 ns
     - 240 ps, 8 ps
   * - ``ring_clk``
     - ``ring_clk``, south
     - 10.0 ns
     - 300 ps, 8 ps
   * - ``scan_clk`` (shift only)
     - every clock port
     - 10.0 ns
     - 300 ps, 8 ps

The arrivals below are the late arrival of the rising edge at every flip-flop,
latch and macro clock pin of a tree (clock gates excluded), counted from the
clock port on run r15's extraction, one corner per OpenROAD session
(``make clock-report``). The latest arrival is the insertion delay. To balance
a clock against the chip's other link ports, the top takes the block's clock
port as a sink with this insertion. The mean here is taken over every sink of
the tree.

.. list-table:: Clock arrival in ps, run r15, extracted
   :header-rows: 1

   * - Clock
     - Sinks
     - SS earliest
     - SS mean
     - SS latest
     - FF earliest
     - FF mean
     - FF latest
   * - ``core_clk``
     - 11,800
     - 263.1
     - 289.2
     - 326.8
     - 188.8
     - 208.5
     - 243.2
   * - ``rx_clk_0``
     - 409
     - 141.3
     - 144.4
     - 146.9
     - 91.1
     - 93.6
     - 96.1
   * - ``rx_clk_1``
     - 409
     - 120.0
     - 138.1
     - 144.8
     - 77.7
     - 89.5
     - 95.0
   * - ``rx_clk_2``
     - 409
     - 121.5
     - 139.7
     - 145.5
     - 79.1
     - 90.7
     - 95.1
   * - ``rx_clk_3``
     - 409
     - 121.1
     - 139.8
     - 145.8
     - 78.7
     - 91.0
     - 95.3
   * - ``rx_clk_4``
     - 409
     - 120.6
     - 138.8
     - 145.7
     - 78.6
     - 90.3
     - 95.5
   * - ``rx_clk_5``
     - 409
     - 121.1
     - 139.2
     - 144.7
     - 79.0
     - 90.6
     - 94.4
   * - ``rx_clk_6``
     - 409
     - 140.8
     - 142.6
     - 145.5
     - 90.9
     - 92.8
     - 95.2
   * - ``rx_clk_7``
     - 409
     - 140.2
     - 141.8
     - 144.0
     - 90.5
     - 92.3
     - 95.8
   * - ``tx_clk``
     - 579
     - 135.5
     - 144.9
     - 155.7
     - 89.8
     - 98.2
     - 110.0
   * - ``model_clk``
     - 98
     - 175.7
     - 182.2
     - 203.7
     - 115.3
     - 121.1
     - 134.2
   * - ``ring_clk``
     - 73
     - 77.8
     - 80.9
     - 83.0
     - 48.7
     - 51.8
     - 53.9

The lane and transmit budgets count from the clock pins, so the insertion of
the ``rx_clk`` and ``tx_clk`` trees is already inside them. In run r15 every
tree is inside its limits of 80 ps skew and 350 ps insertion at SS and FF. The
``core_clk`` tree has 63.7 ps of skew and 326.8 ps of insertion at SS, and
54.4 ps and 243.2 ps at FF. Its latest sink at SS is a memory,
``u_vl_buffer.g_lane[1].u_ram.u_macro``, and at FF a transmit FIFO register,
``u_tx_fifo.g_entry[0].word[208]``. The routing rule given to the ``core_clk``
trunk keeps the routed tree inside both limits (see *Where routing adds
core_clk skew* in runs). The top should balance against the latest arrival,
326.8 ps at SS.

Resets and start-up
-------------------

Each domain has its own active-low reset port, asserted asynchronously and
released through a two-flop synchronizer clocked in its domain. Registers
behind the synchronizer have a synchronous reset, and datapath registers have
none. In test mode (``test_mode`` at 1) every synchronizer is bypassed and the
port drives its domain's reset directly. No port accepts a transfer while the
logic behind it is in reset. Each two-clock FIFO (the eight elastic buffers, the
transmit FIFO and the two model FIFOs) resets as one unit and holds both its
sides until both pointers are clear.

.. list-table:: Resets, each asserted alone
   :header-rows: 1

   * - Port
     - Domain
     - Effect
   * - ``core_rst_n``
     - ``core_clk``
     - Clears the link layer, receive buffers, tag tracker, registers and the
       core side of every two-clock FIFO with its other side. Requests and
       responses held in the block are lost. The link restarts with the restart
       handshake, and the model bridge sends FLUSH before any request.
   * - ``rx_rst_n[n]``
     - ``rx_clk[n]``
     - Clears lane n's elastic buffer. The lanes realign at the next marker,
       and flits lost meanwhile come back by replay.
   * - ``tx_rst_n``
     - ``tx_clk``
     - Clears the transmit FIFO and the lane registers. The lanes send IDLE
       until the FIFO is clear, and the host recovers the lost flits by NAK or
       timeout.
   * - ``model_rst_n``
     - ``model_clk``
     - Clears both model FIFOs. Every request that the model bridge has taken
       and that is not yet answered is answered to the host with status 14, and
       FLUSH is sent before the next request. No model beat moves while
       ``model_rst_n`` is low.
   * - ``ring_rst_n``
     - ``ring_clk``
     - Clears the ring node alone.

The design plan sets no order for releasing the resets. The clocks must run
while the resets are asserted and released, because the registers behind each
synchronizer are reset on a clock edge and each two-clock FIFO leaves its reset
through a handshake between its two clocks. The testbench starts every run by
asserting all resets before the first clock edge, holding them for 60 ns with
every clock running, and releasing the eight lane resets, then ``tx_rst_n``,
``model_rst_n``, ``ring_rst_n`` and ``core_rst_n`` last. The ``reset_lane`` run
also releases them in the order ``tx_rst_n``, ``model_rst_n``, ``ring_rst_n``,
``core_rst_n``, then lanes 4, 5, 0, 7, 6, 2, 1 and 3 about 1.6 ns apart, around
a marker slot, and checks that no elastic buffer overflows. Each reset alone in
mid-traffic is covered by its own bench run (``reset_core``, ``reset_lane``,
``reset_tx``, ``reset_model``, ``reset_ring``). ``ring_rst_n`` must be released
only while no frame passes the node. After a core reset, model beats can still
move on the first two or three ``model_clk`` edges.

The host and the endpoint must follow the rules below, which are given in full
in *Courser-SPA design plan* (Lane format and deskew, Link layer, Model
interface) and *Courser-SPA interface* (Model streams, Register ring).

.. list-table:: Obligations at the ports
   :header-rows: 1

   * - Party
     - Rule
   * - Host, lanes
     - Places a MARKER on all eight lanes in the same word slot once every 1024
       word slots, IDLE words not counted.
   * - Host, lanes
     - Keeps every lane within one word of every other lane by inserting IDLE
       words on a faster lane. Without this the lead of one lane grows without
       limit, since lanes 600 ppm apart drift by one word every 1,667 words.
       The elastic buffers are sized for three words of skew between lanes on
       top of that.
   * - Host, link
     - After a core reset of the block the link is down. The block sends
       RESTART flits with the acknowledge flag clear and discards every other
       flit. On a RESTART flit with the flag clear the host discards its own
       link state (sequence numbers, replay buffer and credit) and its
       outstanding requests. Each end, once it has received any RESTART, sends
       RESTART flits with the acknowledge flag set until it is up. It goes up
       once it has received an answer (a RESTART with the flag set, or a good
       CTRL or DATA flit) and has sent at least one acknowledged RESTART after
       it. An end that is up ignores acknowledged RESTARTs.
   * - Host, link
     - The block ignores RESTART flits while the link is up, so a host that
       restarts on its own must have the chip reset the block's core domain.
   * - Endpoint
     - Answers every REQUEST exactly once with the same tag, in any order, and
       frames requests by ``model_req_last``. A beat ahead of the two beats
       that end in the last flag is the rest of a request cut by a reset and is
       dropped. Sets ``model_rsp_last`` on the second beat of every response,
       since the first beat after a model reset is placed by it.
   * - Endpoint
     - After a core or model reset the first request is FLUSH. The endpoint
       answers it with the FLUSH's tag, only after it has answered or dropped
       every older request, and may answer the FLUSHes it holds in any order.
       The block discards every response that arrives before the answer to the
       latest FLUSH and sends no other request until it arrives. The FLUSH tags
       count the FLUSHes since power-up, so a held FLUSH shares the latest
       one's tag only after 255 further FLUSHes or overlapping core and model
       resets (*Courser-SPA interface*, Model streams).
   * - Ring controller
     - Starts frames for this node (ID 0) at least six ``ring_clk`` cycles
       apart.
   * - Software
     - Sets ``REPLAY_TIMEOUT`` (register 02) to 0, which turns the timer off, or
       to a value of its choice; the block stores a write of 1 to 15 as 16.

Trace bus
---------

``trace_out`` is ``trace_in`` delayed by exactly two ``core_clk`` cycles
(``trace_pipe``, two register stages). The stages have no reset, so the bus is
untouched by every reset port and carries the stages' power-up state for the
first two cycles after ``core_clk`` starts. Every bench run checks the latency on
every ``core_clk`` cycle, core resets included. During scan shift the stages are
on the chains and ``trace_out`` carries no trace data.

The bus runs over the macro block on M5 and M7, with its first stage in a strip
at the north end of the replay column and its second in a strip at the south
end. Each ``trace_out[k]`` pin lies within 0.34 um in x of ``trace_in[k]``
(run r15's final database, read by scripts/integration_tables.tcl), so a port
placed directly south of another has its ``trace_in`` pins straight below the
other's ``trace_out`` pins. Both
budgets count from the mean ``core_clk`` arrival at the registers (490 ps in,
400 ps out), so ``core_clk`` must be balanced between neighbouring ports for
the budgets to hold as stated.

Scan
----

Every register except the reset synchronizer stages is a scan flip-flop,
stitched by location after global placement into 16 chains (flow/scan_stitch.tcl).
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. A chain starts with at
most one segment of one side domain and ends in ``core_clk`` flip-flops, with a
lockup latch where it passes from the side domain's tree to the ``core_clk``
tree. Each ``scan_in`` port has its own buffer inside the core.

.. list-table:: Scan chains, run r15
   :header-rows: 1

   * - Chains
     - First clock
     - Flip-flops
     - Lockup latches
     - At ``scan_out``
   * - 0 to 7
     - ``rx_clk[0]`` to ``rx_clk[7]``
     - 986
     - 1
     - as loaded
   * - 8
     - ``model_clk``
     - 986
     - 1
     - as loaded
   * - 9
     - ``ring_clk``
     - 986
     - 1
     - as loaded
   * - 10
     - ``tx_clk``
     - 985
     - 1
     - inverted
   * - 11 to 15
     - ``core_clk``
     - 985
     - 0
     - inverted

The lengths and latches are from the chain trace of ``make scan-shift`` on run
r15's final database, and the first clock of each chain was read from the same
database by scripts/integration_tables.tcl. The flip-flops pass their inverted
output on, so chains 10 to 15, with an odd count, deliver their pattern
inverted. A load takes 986 shift cycles. The same check shifted a pattern
through all 16 chains and passed.

During shift the test controller holds ``scan_en`` and ``test_mode`` at 1,
drives all twelve clock ports from the one 100 MHz scan clock and observes
``scan_out`` alone. With ``scan_en`` at 1 every scan flip-flop takes its SI pin
and every clock gate (``ICGx1``, SE on ``scan_en``) is open. Outside scan both
are held at 0 and ``scan_in`` is static. Shift met +4,288.5 ps of setup at SS
and +5.4 ps of hold at FF in run r15 (sign-off on the final database). No capture
mode is timed, because a capture cycle on the scan clock across all twelve
trees would meet hold misses of about 270 ps between them.

Power
-----

.. list-table:: Power grid (flow/pdn.tcl), widths and pitches in um
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - Standard-cell rails
     - 0.018
     - 0.54
   * - M5
     - Mesh, reaches the macros' M4 supply pins
     - 0.12
     - 5.4
   * - M6
     - Mesh
     - 0.288
     - 5.4
   * - M7
     - Sparse straps joining M6 to M8
     - 0.544
     - 10.8
   * - M8
     - Horizontal straps over the whole core
     - 1.6
     - 10.0 for each rail
   * - M9
     - Vertical straps over the whole core, the supply pins
     - 1.6
     - 10.0 for each rail

VDD and VSS straps on M8 and M9 run in pairs with 2.0 um between them. In run
r15's final database, as read by scripts/integration_tables.tcl, the M9 strap
centres lie at x = 6.68 + 10k um for VDD and x = 3.08 + 10k um for VSS (20
each), and the M8 strap centres at the same offsets in y (24 each).

The block is fed at the chip's bump sites over it. Each rail's bumps are on a
50 um pitch with the other rail's offset by half a pitch, with a 16 um pad at
each site. The feed points lie on the rail's M9 straps under each pad, three on
each strap, and are written from the database by scripts/power_sources.tcl into
signoff/power_sources.toml. Run r15's final database gives this file unchanged.
The top must place its bumps at these sites, or feed the same points, for the
drop figures to stand.

.. list-table:: Feed points in block coordinates, run r15
   :header-rows: 1

   * - Rail
     - First site (um)
     - Pitch
     - Sites
     - Feed points
   * - VDD
     - 12.5, 20.0
     - 50 um
     - 20
     - 120
   * - VSS
     - 37.5, 45.0
     - 50 um
     - 16
     - 96

.. list-table:: Static drop, run r15 sign-off
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
     - Worst point
   * - VDD
     - 1.54% (10.8 mV)
     - 3%
     - A ``core_clk`` clock buffer at (191.5, 102.3) um
   * - VSS
     - 1.35% (9.5 mV)
     - 3%
     - An ``rx_clk[0]`` clock buffer at (8.5, 16.7) um

The drop was computed at the power of the bench workload at the SDC periods,
105.2 mW, with the feed points taken as ideal. Any drop in the bumps, the
package and the top's grid ahead of the feed points adds to the block's. The
chip's own drop limit must therefore be shared between the top and the block,
and the block's 3% is part of it, not an allowance beside it.

Estimates from typical memory models
------------------------------------

The four macro types come from the ASAP7 platform with a typical Liberty view
only (nominal 0.7 V, 25 C). Sign-off times them at every corner with a 10%
derate, early and late, against 5% on cells and nets. The figures below rest on
that view and are estimates until real memory models replace it.

.. list-table:: Figures resting on the typical macro view, run r15
   :header-rows: 1

   * - Figure
     - Why
   * - Setup and hold slack at SS and FF on every path that starts or ends at a
       macro pin
     - The macro arcs are typical values scaled by the derate.
   * - Timing of ``model_req_data`` and ``model_rsp_data`` in the Liberty
       models
     - ``model_req_data`` comes straight from the request FIFO register files'
       read data, and ``model_rsp_data`` goes straight to the response FIFO
       register files' write data.
   * - ``core_clk`` skew and insertion at SS and FF
     - The memories' clock pins are loaded with the typical view's pin
       capacitance. The latest sink at SS in run r15 is a memory.
   * - Power, 105.2 mW with 66.6 mW in the macros
     - The macros' power comes from the typical view.
   * - Static drop, VDD 1.54% and VSS 1.35%
     - It is computed at that power.

The kit has no layout for these macros either. The cells of the four macro
masters are empty in run r15's GDS, and the sign-off DRC and LVS reach the macros' pins only.

Hand-off views
--------------

The views are built after a full sign-off run:

.. code-block:: sh

   make signoff
   make handoff

``make handoff`` writes them from the release run's final database into
build/handoff.

.. list-table:: Hand-off views in build/handoff
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``courser_spa.gds``
     - The final layout with its fill. In run r15 the fill consists of 47,201
       filler and 77,998 decap cells, since the ASAP7 platform defines no
       metal density fill. The macros are empty cells.
   * - Routed database
     - ``courser_spa.odb``
     - The OpenROAD database of the final layout
   * - LEF abstract
     - ``courser_spa.lef``
     - Outline, signal pins, obstructions on M1 to M7, and VDD and VSS pins on
       the M8 and M9 straps
   * - Liberty
     - ``courser_spa_ss.lib``, ``courser_spa_tt.lib``, ``courser_spa_ff.lib``
       (late), ``courser_spa_ss_early.lib``, ``courser_spa_tt_early.lib``,
       ``courser_spa_ff_early.lib`` (early)
     - Timing models at SS, TT and FF, one corner per OpenROAD session, written
       without ``set_driving_cell``, which would put the clock port's driver
       into every arc. Every arc carries the block's on-chip variation derate
       (5% on cells and nets, 10% on the memories): each arc is moved to the
       block's derated worst slack at its pin and edge under the standalone
       func constraints. One arc cannot give a late delay for setup and an
       early one for hold, so the clock-to-output arcs come in a late view and
       an early view, with the same setup and hold arcs in both. The top reads
       the late view for max delays and the early view for min delays (OpenSTA
       ``read_liberty -max`` and ``-min``), and keeps its own derate off the
       block's cell (``set_timing_derate -early`` and ``-late -cell_delay 1.0``
       on ``courser_spa_*/courser_spa``). Timed so under the standalone func
       constraints in their numeric form, the models read between 0.01 ps less
       and 0.00 ps more slack than derated flat timing of the block in every
       port group at SS and FF (run ``handoff-flat-r15``, see the runs record
       *Hand-off views*). The arcs hold for the driving cell of the standalone
       constraints, BUFx4_ASAP7_75t_R on every input. A top that derates the
       block's cell again is pessimistic by its derate on each clock-to-output
       delay. A top that reads the late view alone for min delays is optimistic
       on output hold, by up to 73.4 ps on ``model_req_data`` and 249.2 ps on
       ``model_rsp_ready`` at SS (run ``handoff-flat-r6a``, on the base route
       of release 1.2's run r6a; not measured again since). The twelve reset ports have no arc for their assertion
       edge, so the top must time that edge flat or leave it to the reset
       synchronizers' asynchronous assertion.
   * - Verilog
     - ``courser_spa.v``, ``courser_spa_pg.v``
     - The final netlist without power pins (physical-only cells left out), and
       with power pins and every cell
   * - SPEF
     - ``courser_spa.spef``
     - Parasitics of the final layout. ASAP7 has one OpenRCX rule set, so one
       SPEF serves SS, TT and FF.
   * - SDC
     - ``courser_spa_func_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``,
       ``courser_spa_shift_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
     - Standalone constraints for each mode and corner, with the port delays
       as plain values counted from the clock arrival at that corner of the
       register that the block's constraints count from.
       ``courser_spa_func.sdc`` and ``courser_spa_shift.sdc`` are the SS files
       under their earlier names.
   * - Pin order
     - ``courser_spa.pin_order``
     - Every port by edge in order, with its layer and centre
   * - Clock reports
     - ``clock_report_SS.log``, ``clock_report_FF.log``, ``clock_tree.rpt``,
       ``clocks.rst``
     - Arrival, skew and insertion of every tree at SS and FF, and the buffer
       levels of each tree

The read-back of each view is described in the runs record *Hand-off views*,
and r15's views were built and read back as recorded in *Hand-off views*
(Release 1.5, run r15).
