Post-route ECO on run full-2
============================

The ECO stage (``make eco``: flow/eco.tcl, then flow/eco_swap.tcl when only
threshold voltage swaps were made) repairs the routed block against its own
extraction, which equals sign-off's (see *Flow timing against sign-off on run
full-2*). These runs took run full-2's final database, SDC and SPEF as the
stage's input, in a work folder of their own, with the flow of this commit.

Round 1: sizing, pin swaps and hold buffers, stopped in routing
---------------------------------------------------------------

The first round used the stage as it stood after full-2: setup repair with
sizing, pin swaps and buffering at a 20 ps margin, and hold repair at 5 ps.

.. code-block:: text

   worst slack max -54.69
   worst slack min -0.02
   [INFO RSZ-0051] Resized 101 instances: 18 up, 0 up match, 0 down, 83 VT
   [INFO RSZ-0043] Swapped pins on 5 instances.
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   cells added 6, removed 0, nets rerouted 202
   [INFO DRT-0199]   Number of violations = 1228.
   [INFO DRT-0199]   Number of violations = 767.
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane_rx.u_buffer.g_entry\[4\].word\[12\]$_DFF_P_/D does not have access point

Before repair the flow read the same -54.7 ps as sign-off. With 202 nets to
reroute, detailed routing still took its first iteration over the whole block
(about 38 minutes at 8 threads) and left 1,228 violations, then 767, and
stopped in the third iteration on a pin that had lost its access points, on a
net that the ECO had not touched. Detailed routing held 33 to 36 GB at 8
threads, about what full-2's routing held at 12. A first start with
``MALLOC_ARENA_MAX=2`` held 3.5 GB in pin access but ran it about seven times
slower, and was stopped.

Two changes followed in flow/eco.tcl. The nets of every cell within 1 um of a
moved, resized or new cell are rerouted as well, so that no untouched
neighbour keeps wiring that blocks a changed pin. Setup is repaired first by
threshold voltage swaps alone, and sizing and buffering follow only where a
path still fails.

Round 2: threshold voltage swaps only
-------------------------------------

.. code-block:: text

   [INFO RSZ-0051] Resized 57 instances: 0 up, 0 up match, 0 down, 57 VT
   after threshold voltage swaps
   worst slack max 12.92
   cells added 0, removed 0, nets rerouted 0
   57 threshold voltage swaps written, nothing to route

Closing global routing's incremental mode strips the wires of every net on a
swapped cell (seen on a test of five swaps: ``design_is_routed`` went from 1 to
0, with ODB-0232 on each net), and the resizer's own global route updates do
the same inside the repair session. The swaps are therefore written to a file
and applied to the routed database in a second session, which keeps the
incremental mode open and checks that every net is still routed. The LVT, RVT
and SLVT twins have the same footprint and pins, so the wiring stands.

Hold repair was left out of this round (``ECO_REPAIR_HOLD=0``): sign-off had
read +0.1 ps at FF on full-2, so no endpoint failed, and the 8 endpoints under
the 5 ps margin would have needed routing. The flow's -0.02 ps is its session
with both corners and the flow constraints.

The stage took 2 min 28 s for the repair session, about 2 minutes for the swap
session, and 6 min 50 s for the final report (extraction included) and the GDS
merge.

Sign-off on the result
----------------------

``signoff run`` on the ECO's database (with run full-2's synthesis) read:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 519 s
           fail pending/setup/func/*: nothing fails under the pending row courser_spa:slack:setup/func/*: remove the row
   OPEN  clocks       41 of 43 items passed, 2383 s
           fail slew/func/TT: 61.421 ps (at most 60), u_link_tx.fifo_wr_data[3]$_DFF_P_/CLK; 7 of 15780 pins over
   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.021067, recorded as -0.054693 (within 0.0178)
   SIGNOFF FAIL courser_spa (not signed off): 25 passed; failed: slack, record; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack in ps, sign-off
   :header-rows: 1

   * - Check
     - full-2
     - eco-1
   * - setup, func, SS / TT / FF
     - -54.7 / +153.4 / +211.6
     - +21.1 / +153.4 / +211.6
   * - hold, func, SS / TT / FF
     - +32.1 / +14.1 / +0.1
     - +32.1 / +14.1 / +0.1
   * - setup and hold, shift
     - unchanged
     - unchanged
   * - Gray pointer spread, worst bus at SS
     - 48.5
     - 22.6
   * - SLVT share of cells
     - 10.17%
     - 10.24%

``make flow-timing`` on the ECO's database gave the same worst slacks as
sign-off in both modes at every corner. The setup row of signoff/pending was
removed and the sign-off record renewed for slack (``--only slack
--record``). The clock slew miss at TT, the core_clk tree and the die area
goal are unchanged, since the ECO did not touch the clock tree.

Round 3: hold repair with routing, stopped
------------------------------------------

The stage as committed, with hold repair on (``make eco``'s default), ran once
more on full-2's database late in the session, in a work folder of its own.

.. code-block:: text

   worst slack max 12.92
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   worst slack min 5.21
   cells added 6, removed 0, nets rerouted 309
   [INFO DRT-0199]   Number of violations = 1520.
   [INFO DRT-0267] cpu time = 05:10:51, elapsed time = 00:40:17, memory = 33417.32 (MB), peak = 36081.40 (MB)
       Completing 60% with 1210 violations.

Six hold buffers and the 1 um neighbours made 309 nets to reroute. The first
iteration of detailed routing took 40 minutes over the whole block again and
left 1,520 violations, more than round 1's 1,228, and the second had reached
1,210 at 60% when the session ended and the run was stopped. Whether the
neighbours avoid DRT-1231 is not known. Rerouting a few hundred nets costs as
much as the first iterations of a full detailed route here, so an ECO that
adds cells is a stage of an hour or more on this block.

Round 4 (run eco-3): hold by threshold voltage, no routing
----------------------------------------------------------

Round 3 showed that any added cell costs a detailed route of the whole block,
so hold is now repaired first by swapping data path cells to slower twins
(flow/eco_hold_vt.tcl, commit 7ee04c6): for each endpoint under the hold
margin, the launch register and the logic of its worst path (never a clock
buffer, clock gate or the capture register) go from SLVT or LVT to RVT, or to
LVT, and a swap stands only if the setup slack at the cell's output stays at
or above the 20 ps setup margin. Hold buffers follow only where a path is still
under ``ECO_HOLD_FLOOR`` (1 ps). The session also reads the SPEF once for each
corner: read once, its fast corner read -0.02 ps where sign-off reads +0.12.

Run eco-3 is this stage on eco-1's final database, SDC and SPEF (the ECO
applied to its own result), with 4 threads, in a work folder of its own:

.. code-block:: text

   worst slack max 12.92
   worst slack min 0.12
   hold threshold voltage round 1: 8 endpoints under 5 ps, 11 swaps, worst hold 5.41 ps
   cells added 0, removed 0, nets rerouted 0
   11 threshold voltage swaps written, nothing to route
   11 threshold voltage swaps
   worst slack max 12.92
   worst slack min 5.41

Seven of the 11 swaps are launch registers (SDFHx1 LVT to RVT) and four are
LVT buffers. ``signoff run --only slack`` on the result:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 507 s
   figures: period_ns=0.889 setup_slack_ns=0.021067 hold_slack_ns=0.005413

Worst hold rose from +0.1 to +5.4 ps and worst setup stayed at +21.1 ps, with
no routing change; the flow's 5.41 ps equals sign-off's. At a 10 ps margin
(a trial on the same database) 34 swaps raised the flow's worst hold from
-0.02 to +5.90 ps, after which the one remaining endpoint had no cell left to
swap. How far the swaps reach on a block whose hold misses are larger is not
known: paths with few cells gain a few ps at most.

Trial: guides on the touched nets only, stopped
-----------------------------------------------

Rounds 1 and 3 showed track assignment over every net of the block (399,863
vertical wires, as in full-2's routing): after ``global_route
-end_incremental`` each net has a guide, and detailed routing lays out every
guided net again. A trial on eco-1's database forced 11 hold buffers (hold
margin 6 ps, no threshold voltage swaps; 517 nets to reroute with the 1 um
neighbours) and cleared the guides of every other net (``dbNet clearGuides``)
before ``detailed_route``, at 4 threads, beside full-3's detailed routing:

.. code-block:: text

   cells added 11, removed 0, nets rerouted 517
   guides cleared on 82411 nets, kept on 517
   [INFO DRT-0157] Number of guides:     9642
   [INFO DRT-0184] Done with 3964 vertical wires in 7 frboxes and 3224 horizontal wires in 9 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:14:08, memory = 18124.92 (MB).
   Out of memory: Killed process 3351 (openroad.bin) ... anon-rss:20624484kB ... oom_score_adj:1000

Track assignment shrank a hundredfold, but the first iteration still walked
every tile of the block: 10% in 14 minutes at 4 threads, at 18 to 20.6 GB.
The trial ran with the kernel's out-of-memory score raised so that it, not
full-3's routing, would be stopped first, and it was stopped there. Whether
the untouched nets keep their wires to the end, and how long the iterations
after the first take, is not known; the stage is unchanged.

Not done here
-------------

The ECO's routing path (cells added or moved) has no result yet: rounds 1 and 3
stopped in detailed routing, and rounds 2 and 4 did not need it. Sign-off of
eco-3 ran slack only.
