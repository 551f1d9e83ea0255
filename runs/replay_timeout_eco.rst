ECO 1: REPLAY_TIMEOUT of at least 16
===================================

A ring write of 1 to 15 to ``REPLAY_TIMEOUT`` (register 02) now stores 16, since
every replay start restarts the timer and a shorter timeout starts the replay
again before its first flit can be acknowledged (see *Model checking* in
*Courser-SPA design plan*). A write of 0 still turns the timer off, 16 and above
are stored as written, and the reset value stays 1024. This ECO makes release
1.3 from release 1.2's final database.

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
