ECO 1: REPLAY_TIMEOUT of at least 16
===================================

A ring write of 1 to 15 to ``REPLAY_TIMEOUT`` (register 02) now stores 16, since
every replay start restarts the timer and a shorter timeout starts the replay
again before its first flit can be acknowledged (see *Model checking* in
*Courser-SPA design plan*). A write of 0 still turns the timer off, 16 and above
are stored as written, and the reset value stays 1024. This ECO is to make
release 1.3 from release 1.2's final database; it is not signed off yet (see
*The release run*).

The frozen RTL, bench and flow scripts stay as they are, and ``make`` still
builds release 1.2. The change is two patches in eco/, which ``make eco1-copy``
applies to copies of rtl/ and tb/ in build/eco1 with a design.json of their
own. signoff/courser_spa_eco1.toml signs the ECO off on those copies and on the
ECO stage's layout, with the released final database as its frozen start.

The patch
---------

eco/eco1_rtl.patch changes one line of ``link_regs``:

.. code-block:: text

   -        replay_timeout <= reg_wdata;
   +        replay_timeout <= (reg_wdata != 16'd0 && reg_wdata < 16'd16) ? 16'd16 : reg_wdata;

eco/eco1_bench.patch adds the bench items below to the ``link_errors`` run.

Bench items
-----------

The bench's twelve runs are the most it may have, so the new items are in the
``link_errors`` run. It writes 0, 1, 15, 16 and 17 over the ring and reads each
back. It then writes 1, lets the host hold its ACK field while one response is
outstanding, and counts the timer replays in ``TIMEOUT_REPLAYS`` over the hold.
Replays come only between the hold and the last counter read, so more than one
per 16 core cycles of that span means that two came closer. The run also needs
at least one replay per 32 core cycles of the hold and one replayed flit at the
host, so that the check cannot pass on a timer that never fires.

``make eco1-test`` builds the bench with Verilator on the frozen RTL and on the
patched copy, both with the patched bench, and runs ``+test=link_errors`` on
each (91 s with the builds at 3 threads, run eco1-test-1):

.. code-block:: text

   frozen, exit 0:
     BENCH FAIL at 16367.900 ns: REPLAY_TIMEOUT after a write of 1 (register 02) reads 0001, expected 0010
   patched, exit 0:
     link_errors: 95 timer replays in 2260 ns with REPLAY_TIMEOUT written as 1 and the ACKs held, 95 replayed flits at the host
     BENCH PASS
   ECO1 TEST PASS: the frozen RTL fails the new items and the patched RTL passes +test=link_errors

With the read-back left out of a scratch copy of the bench, the frozen RTL
fails the spacing item as well, with a replay about every three core cycles:

.. code-block:: text

   link_errors: 571 timer replays in 2440 ns with REPLAY_TIMEOUT written as 1 and the ACKs held, 1 replayed flits at the host
   BENCH FAIL at 18807.900 ns: 571 timer replays in 2440 ns with REPLAY_TIMEOUT written as 1: two came closer than 16 core cycles

``make eco1-bench`` (``signoff run signoff/courser_spa_eco1.toml --only
lock,design,bench``) passed lock, design (14 of 14 items) and bench (26 of 26
items) in 53 s at 3 jobs (run eco1-bench-1). CI runs ``eco1-bench`` and
``eco1-test`` beside the base bench, which stays on the frozen RTL.

The ECO stages
--------------

``make eco1`` runs the ECO on a built release 1.2 (its final database is
build/flow/results/asap7/courser_spa/eco/6_final.odb), stage by stage, each
writing its own database in build/eco1/results/asap7/courser_spa/eco:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - eco1-synth
     - the flow's synthesis
     - synthesizes the patched copy (build/eco1/results/.../base/1_2_yosys.v)
   * - eco1-logic
     - eco/eco1_logic.tcl
     - takes the fan-in cones of the sixteen ``replay_timeout`` registers from
       the patched netlist, back to register outputs and ports, builds them
       on a copy of the released database, reconnects the registers' D pins,
       removes the released gates that only the old cones read, and places the
       new cells by detailed placement with every released cell locked and
       three sites of padding on each side of a new cell; destroys the wires of
       every net whose pins changed and lists those nets
   * - eco1-reference
     - eco/eco1_logic.tcl, no placement
     - the same cones on the released synthesis (1_synth.odb), written as a
       netlist: the configuration's synthesized netlist (see *Equivalence*)
   * - eco1-route
     - eco/eco1_route.py
     - routes the changed nets alone (see *Routing the change alone*)
   * - eco1-finish
     - eco/eco1_finish.tcl, then the flow's final report and GDS
     - checks antennas and routing, fills the gaps that removed gates and
       fillers left, connects supplies, and writes 6_final.odb, .spef, .def,
       .v and .gds
   * - eco1-own-checks
     - as for release 1.2
     - four-state on the patched RTL, scan shift through all 16 chains, clock
       skew and insertion of all twelve trees at SS and FF, Gray pointers,
       SLVT share, outline, feed points, and eco1-compare
   * - eco1-signoff
     - ``signoff run signoff/courser_spa_eco1.toml``
     - every sign-off check on the ECO's layout, frozen and the own targets
       among them

``make eco1-release`` is ``make signoff`` (the release 1.2 build from
nothing, its own checks and its sign-off) followed by ``make eco1``.

eco1-compare (eco/eco1_compare.py) compares the ECO's database with the
released one: cells added, removed, resized and moved, each net's wiring as the
DEF writer gives it (RECT patches included), and signal wire length. It fails
when a net has new wiring and is neither a changed net nor a listed neighbour,
or when a released cell moved or changed size. ``make eco1-compare-bad`` leaves
the first changed net out of the list, and the check must fail on it; it did
(run eco1-compare-bad-1: ``FAIL 1 nets with new wiring that are neither changed
nor neighbours, e.g. ['_000087_']``).

Routing the change alone
------------------------

The flow's ECO stage routes a whole block again, since its incremental route
stopped on DRT-1231 at pins of nets that the repair had not touched (run
eco-access-1, see *ECO routing*). The pins named there (``SE`` and ``D`` of
SDFHx1 scan flops) are pins that have M2 shapes in the cell's LEF, under the
wires of other nets. Why the router found no access point at them was not
established.

eco/eco1_route.py leaves the released nets out of the router's hands
altogether:

- It writes the logic stage's database as DEF and reads it into a scratch
  session (from the database itself, the sign-off command's closing notes say
  that this crashes).
- It keeps a window around the cells and ports of the nets to route, widened by
  10 um; cells outside it are left out of the scratch session, and every routing
  layer outside it gets a blockage, so that no route can leave it.
- Every other signal net becomes a special net whose wires in the window become
  special wires of the same shapes. The path iterator gives segments and vias;
  RECT patches (the router's minimum-area patches) come from the DEF, whose
  writer gives their corners in the order of the wire's opcodes, since OpenDB's
  Python interface does not.
- Global and detailed routing then see only the changed nets. The router
  computes no access point for a special net's pins and neither routes nor
  rips up its wires, and no DRT-1231 came up in any route here.
- A round that ends with violations against a held net after 6 iterations
  lists that net as a neighbour and exits; the next round destroys its wires in
  the logic stage's database and routes it with the changed nets. A violation
  between routed nets alone adds the held nets with a wire within 0.5 um of it.
  Without any violation against a held net, the route goes on to 64 iterations.
- The router checks a new route's corners against its own routes but not
  against special wires (run r7-eco1a's sign-off found 9 corner spacing
  violations between routed and held nets that the router had not reported).
  After a round's route ends clean, every routed shape on M1 to M3 is measured
  corner to corner against the held shapes with the technology LEF's corner
  spacing (18 nm on M1, 20 nm on M2 and M3), where both corners are corners of
  their nets' merged shapes; a held net that comes closer is a neighbour for
  the next round. Measured in the square around each corner instead (run
  r7-eco1b), or between the rectangles alone without merging (run r7-eco1c),
  the check found 42 and 38 held nets after the second round, and more in
  later rounds. On r7-eco1a's routes it names 7 of the 8 held nets that
  sign-off named and one that sign-off did not, so it is no stand-in for
  sign-off's own check; with it the route stage has not converged (run
  r7-eco1).
- The new routes are copied opcode by opcode into the logic stage's database,
  which is the one written out; the copy must give the same DEF wiring as the
  scratch route, and every copied shape must lie in the window.

Development runs, on a copy of release 1.2's database (run r6's build), with
the patched synthesis:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco1-dev-1
     - every untouched net held, whole die, the router's thread count not set
       (one thread)
     - pin access 16 min 40 s; 163, 69, 43, 16, 7, 7 violations in six
       iterations, 7 left in the slow seventh; stopped
   * - eco1-dev-2
     - window (13.2 to 178.8 um by 0 to 46.2 um: 71,389 of 82,380 cells left
       out, 11,178 nets held), 4 threads, neighbour rounds
     - pin access 29 s, 1.2 GB; each round left 4 M2 shorts in the densest
       group of new cells; the held nets named in them, then routed, only moved
       the shorts; stopped in its third round
   * - eco1-dev-3
     - one site of padding beside each new cell; neighbours within 0.5 um of
       a short between routed nets
     - four rounds, 33 neighbours (the window grew to 83.7 um high), still 4
       shorts each round; stopped in the fifth
   * - eco1-dev-4
     - three sites of padding
     - clean in its first round, but the held wires lacked their RECT patches,
       which the path iterator does not give: not a valid result
   * - eco1-dev-5
     - three sites of padding, RECT patches held (17,518 in the window)
     - round 1: 4 violations, one a metal spacing against the held net
       ``_062701_``; round 2, with it as a neighbour: no violations, 159
       changed nets and 1 neighbour routed, 11,177 nets held, 203 s
   * - eco1-dev-5a
     - as eco1-dev-5 with no padding
     - round 1: 8 violations (M2 shorts among the new cells and one spacing),
       3 neighbours listed; not continued

On eco1-dev-5's result, eco1-finish took 4 min 56 s at 6 threads, and
eco1-compare gave 95 cells added, 36 removed, none resized or moved; 64 released
nets with new wiring, 95 new nets, 36 nets removed; the neighbour ``_062701_``
came out with the same wiring as released; signal wire length +562.0 um
(796,324.2 to 796,886.3 um).

The neighbour scheme's first rounds (eco1-dev-2, eco1-dev-3) ran before the
RECT patches were held, so their shorts may have been set by the missing
patches as much as by the pins; they are not evidence either way.

The release run
---------------

Run ``r7`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 64b7c3c (release 1.2's design, flow and records) beside a copy of the
locked limits, started at 01:03 UTC on 2026-12-24. Its ECO full route was
killed by the kernel for want of memory at about 03:25, while route trials of
this ECO ran beside it; ``make signoff`` was started again in the same clone at
03:35 and went on from the flow's ECO stage, every earlier stage being up to
date. Its base route (6_final.odb of the base variant) and its final database
(eco/6_final.odb) are byte for byte those of run r6, release 1.2: release 1.2's
database rebuilds unchanged. Its router repeated r6's violation counts by
iteration (ECO full route 24,205, 2,757, 1,664, ..., 0; the router's own
56 min 34 s at 12 threads, peak 36.2 GB).
``make signoff`` ended at 05:31:08 with ``SIGNOFF PASS courser_spa: 28
passed``, every own check passing, and every sign-off figure equal to r6's.

The ECO ran three times on r7's final database, each ``make eco1`` in a clean
clone of its own (build/flow a link to r7's build/flow, beside a copy of the
locked limits), beside r7's own checks and sign-off run. None of the commits
involved changes anything that the release 1.2 database build reads (``git
diff --stat 64b7c3c 895860c -- rtl flow constraints sim tb design.json
signoff/courser_spa.toml signoff/power_sources.toml`` lists no file); of the
own checks, checks/four_state.sh gained an optional RTL folder and
scripts/flow_timing.tcl an optional endpoint figure. The patched copy's
synthesis (``make eco1-synth``) ran in that clone at 03:43.

- ``r7-eco1a``, commit 7ce4aee, from 04:54:04: logic 21 s, reference 16 s,
  route 6 min 45 s (round 1: 4 violations, one against the held net
  ``_062701_``; round 2 clean), finish 5 min 24 s, own checks 9 min 51 s, all
  passing. Its database equals byte for byte that of eco1-dev-5. Sign-off:
  ``SIGNOFF FAIL courser_spa_eco1 (not signed off): 26 passed; failed: routing,
  drc, goals, record``. routing and drc found 9 corner spacing violations on
  M2 and M3 (M2.S.6, M3.S.6), each between a routed net and a held one; goals
  counted 195 nets rerouted against the draft's bound of 150, which had left
  out the new nets; record had no row for the ECO's configuration.
- ``r7-eco1b``, commit 720dfcb, from 05:45:15, with the corner check measured
  in the square and the bound at 300: the neighbours grew from 1 to 43, 46 and
  107 in four rounds, and the run was stopped in the fifth.
- ``r7-eco1c``, commit cd6ec67, from 06:01:14, with the corner check measured
  corner to corner between the rectangles alone: 38 held nets came within it
  after the second round, most of them at corners that another shape of the
  same net covers, and the run was stopped.
- ``r7-eco1``, commit 895860c, from 06:11:36, with the corner check counting
  only corners of each net's merged shapes: its first two rounds repeated
  r7-eco1a's; on those routes the check found 8 held nets, 7 of the 8 held
  nets in the 9 pairs of r7-eco1a's sign-off (not ``net15462`` against
  ``_000096_``, which it missed) and ``net95``, which sign-off had not
  reported. Each later round's rerouted
  neighbours came too close to other held wires or left violations against
  them: 1, 8, 1, 9, 4, 6, 1 and 3 held nets in eight rounds (33 in all, one
  of them a clock leaf net), and the stage stopped at its bound of eight rounds
  at 06:35:22 without writing a routed database.

The ECO is therefore not signed off. The router does not measure corners
against special wires, so every neighbour that a round routes again can meet
another held wire; a fix has to keep the router's routes away from held
corners in the same round (for example held shapes that carry the corner rule
as the router's own, or blockages at the corners found), not only route more
nets again.

.. list-table:: Stages of r7-eco1a (file times)
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - eco1-logic
     - 21 s
     - 68,777 cells in the patched netlist; 16 registers, 95 gates, 45
       register outputs and ports read; 36 dead gates removed; 159 nets
       touched
   * - eco1-reference
     - 16 s
     - the released synthesis with the same cones (53 of its gates removed)
   * - eco1-route
     - 6 min 45 s at 6 threads, peak 6.9 GB
     - round 1: 90, 37, 40, 6, 6, 4, 4 violations (one against the held net
       ``_062701_``); round 2 with it as a neighbour: 86, 25, 19, 2, 2, 0;
       160 nets copied (13,347 opcodes)
   * - eco1-finish
     - 5 min 24 s
     - antennas clean, fill, the flow's final report and GDS
   * - eco1-own-checks
     - 9 min 51 s
     - all pass: four-state on the patched RTL (3,129 output samples after
       reset, none X or Z); scan shift through all 16 chains with the shift
       exceptions' endpoints disturbed; core_clk skew 57.0 ps at SS and 51.4
       ps at FF, insertion 308.8 and 229.1 ps, all twelve trees within their
       limits; Gray pointers at most 20.1 ps of spread and 145.8 ps of delay
       over 44 buses at SS and FF; SLVT 11.71% of 74,923 cells; outline
       52.86% at the floorplan, height over width 1.212; feed points equal to
       signoff/power_sources.toml; eco1-compare as below
   * - eco1-signoff
     - 28 min (mutants the longest)
     - ``SIGNOFF FAIL courser_spa_eco1 (not signed off): 26 passed; failed:
       routing, drc, goals, record``; passed among others frozen (7 items),
       slack (39), equiv (6), rtl (7), bench (26), gatesim (24), coverage,
       mutants, lvs, clocks, crossings, power (105.24 mW) and ir

From the logic stage to the GDS r7-eco1a took 12 min 46 s, against the 56 min
34 s that r7's router alone took to route the block again in the flow's ECO
stage (1 h 0 min 40 s for r6's base route). Its database equals byte for byte
that of eco1-dev-5, which the same stages made on a copy of r6's database while
they were written.

.. list-table:: ECO 1 against release 1.2 (eco1-compare in r7-eco1a)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 95 (the new cones' gates)
   * - Cells removed
     - 36 (released gates that only the old cones read)
   * - Cells resized or moved
     - none
   * - Fill and tap cells
     - 130,537 before, 130,642 after (fill in the gaps)
   * - Released nets with new wiring
     - 64: register inputs, nets that gained a load in the new cones, and
       nets that lost a removed gate
   * - New nets
     - 95
   * - Nets removed
     - 36
   * - Neighbours routed again
     - 1 (``_062701_``), which came out with its released wiring
   * - Nets with unchanged wiring
     - every other net, about 76,000
   * - Signal wire length
     - 796,324.2 um before, 796,886.3 um after (+562.0 um, +0.07%)
   * - Sign-off's figures
     - cells_added 95; nets_rerouted 195 (the 64, the 95 new and the 36
       removed), over the bound of 150 that r7-eco1a's configuration had

Timing before and after, every item of sign-off's slack check, generated by
``python3 eco/eco1_timing_table.py`` from r6's and r7-eco1a's reports:

.. list-table::
   :header-rows: 1

   * - Item (kind/mode/corner)
     - Before (ps)
     - After (ps)
     - Change (ps)
     - After
   * - setup/func/SS
     - +22.9
     - +22.9
     - +0.0
     - pass
   * - recovery/func/SS
     - +285.6
     - +285.6
     - +0.0
     - pass
   * - output_setup/func/SS
     - +211.2
     - +211.2
     - +0.0
     - pass
   * - hold/func/SS
     - +17.1
     - +17.1
     - +0.0
     - pass
   * - output_hold/func/SS
     - +80.7
     - +81.1
     - +0.4
     - pass
   * - pulse_width/func/SS
     - +367.2
     - +367.2
     - +0.0
     - pass
   * - min_period/func/SS
     - +732.0
     - +732.0
     - +0.0
     - pass
   * - setup/func/TT
     - +156.0
     - +156.0
     - +0.0
     - pass
   * - recovery/func/TT
     - +290.8
     - +290.8
     - +0.0
     - pass
   * - output_setup/func/TT
     - +326.4
     - +326.4
     - +0.0
     - pass
   * - hold/func/TT
     - +14.2
     - +14.2
     - +0.0
     - pass
   * - output_hold/func/TT
     - +54.0
     - +54.0
     - +0.0
     - pass
   * - pulse_width/func/TT
     - +380.5
     - +380.5
     - +0.0
     - pass
   * - min_period/func/TT
     - +732.0
     - +732.0
     - +0.0
     - pass
   * - setup/func/FF
     - +212.7
     - +214.3
     - +1.7
     - pass
   * - recovery/func/FF
     - +293.4
     - +293.4
     - +0.0
     - pass
   * - output_setup/func/FF
     - +379.9
     - +378.2
     - -1.7
     - pass
   * - hold/func/FF
     - +2.3
     - +2.3
     - -0.0
     - pass
   * - output_hold/func/FF
     - +36.8
     - +35.2
     - -1.6
     - pass
   * - pulse_width/func/FF
     - +386.4
     - +386.4
     - +0.0
     - pass
   * - min_period/func/FF
     - +732.0
     - +732.0
     - +0.0
     - pass
   * - output_setup/shift/SS
     - +4180.4
     - +4179.9
     - -0.5
     - pass
   * - setup/shift/SS
     - +4263.3
     - +4263.3
     - +0.0
     - pass
   * - hold/shift/SS
     - +26.2
     - +26.2
     - +0.0
     - pass
   * - output_hold/shift/SS
     - +145.6
     - +145.6
     - +0.0
     - pass
   * - pulse_width/shift/SS
     - +4922.7
     - +4922.7
     - +0.0
     - pass
   * - min_period/shift/SS
     - +9843.0
     - +9843.0
     - +0.0
     - pass
   * - output_setup/shift/TT
     - +4289.5
     - +4289.0
     - -0.5
     - pass
   * - setup/shift/TT
     - +4345.4
     - +4345.4
     - +0.0
     - pass
   * - hold/shift/TT
     - +14.2
     - +14.2
     - +0.0
     - pass
   * - output_hold/shift/TT
     - +104.0
     - +104.0
     - +0.0
     - pass
   * - pulse_width/shift/TT
     - +4936.0
     - +4936.0
     - +0.0
     - pass
   * - min_period/shift/TT
     - +9843.0
     - +9843.0
     - +0.0
     - pass
   * - output_setup/shift/FF
     - +4352.5
     - +4352.1
     - -0.4
     - pass
   * - setup/shift/FF
     - +4396.9
     - +4396.9
     - +0.0
     - pass
   * - hold/shift/FF
     - +5.3
     - +5.3
     - +0.0
     - pass
   * - output_hold/shift/FF
     - +81.1
     - +81.1
     - -0.0
     - pass
   * - pulse_width/shift/FF
     - +4941.9
     - +4941.9
     - +0.0
     - pass
   * - min_period/shift/FF
     - +9843.0
     - +9843.0
     - +0.0
     - pass

The worst slacks are those of release 1.2. The items at FF move by up to 1.7
ps because the committed constraints count the ``core_clk`` port budgets from
the register at the tree's mean arrival, and another register is chosen there
(see *Hand-off views* below).

At the sixteen ``replay_timeout`` D pins, in func mode (``make eco1-timing``,
flow timing with the constraints' derates, on eco1-dev-5's database, equal to
r7-eco1a's): setup +349.8 ps at SS, +511.0 at TT, +597.4 at FF; hold +100.2 ps
at SS, +62.6 at TT, +41.5 at FF. Shift mode holds the scan flops' D inputs
false.

Hand-off views
--------------

Run ``eco1-handoff-dev`` is ``make eco1-handoff HANDOFF_JOBS=1`` on
eco1-dev-5's database (equal to r7-eco1a's), beside r7's ECO route: 49 min
52 s; every view built and read back (27 PASS lines, no FAIL), the standalone
constraints within 0.01 ps of the committed ones in every port group and port
at SS, TT and FF in both modes. ``eco1-handoff-flat-dev`` (``make
eco1-handoff-flat``) passed: the models read from 0.01 ps less to 0.00 ps more
slack than derated flat timing of the ECO's netlist and SPEF in every port
group at SS and FF. These views are of a database that failed sign-off, so
they are not a release's. Against release 1.2's views (handoff-r6): the LEF,
pin order, clock tree report and ``clocks.rst``, the shift constraints and the
func constraints at TT are unchanged; the Liberty models change by less than
0.5 ps on every arc but ``core_rst_n``'s setup arc to ``core_clk`` (+3.0 ps at
SS, +1.7 ps at FF; the new cones read that port) and ``scan_out[0]``'s
clock-to-output (up to +1.3 ps at SS); the func constraints at SS and FF count
the ``core_clk`` budgets from another register at the tree's mean arrival,
which moves the ``trace``, ``scan_out`` and ``core_rst_n`` budgets by up to
0.34 ps at SS and 1.68 ps at FF. See *ECO 1 (release 1.3)* in *Courser-SPA
integration*.

Equivalence
-----------

ABC maps the whole block anew for the one changed module, so the patched
copy's synthesis and the released block differ in every XOR tree. ``equiv``
against that synthesis, on the logic stage's database, left registers of the
CRC undecided: 38 at the configuration's patience of 4, and 30 (for example
``u_link_rx.crc_partial[102]``) at a patience of 12, in 530 s (run
eco1-equiv-p12). None of them is in the changed cones. The configuration's
synthesized netlist is therefore the released synthesis with the patched
synthesis's new cones (``make eco1-reference``), which holds the new function,
and ``rtl`` compares the layout with the patched RTL itself. That equiv does not
prove the layout against the patched copy's own synthesis is a listed
weakness.

Earlier trials
--------------

Before the route stage existed, eco/eco1_logic.tcl was tried on a placed
rebuild and on copies of routed databases, with the sign-off checks on each
result (frozen with the 36 removed gates under the configuration's except,
the own targets, rtl against the patched RTL, equiv against the released
synthesis with the same cones): all passed, and rtl on the unchanged database
failed on ``replay_timeout[0]`` to ``[4]`` alone, as it must. With
``ECO1_REGISTERS`` limited to bits 0 to 4, the only bits whose function
changes, the logic stage added 46 cells, removed 10 and touched 87 nets; the
ECO keeps all sixteen bits, as the patched netlist's cones give them.
