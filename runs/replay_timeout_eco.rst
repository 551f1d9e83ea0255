ECO 1: REPLAY_TIMEOUT of at least 16
===================================

A ring write of 1 to 15 to ``REPLAY_TIMEOUT`` (register 02) now stores 16, since
every replay start restarts the timer and a shorter timeout starts the replay
again before its first flit can be acknowledged (see *Model checking* in
doc/plan.rst). A write of 0 still turns the timer off, 16 and above are stored
as written, and the reset value stays 1024.

The frozen RTL, bench and flow scripts stay as they are. The change is two
patches in eco/, which ``make eco1-copy`` applies to copies of rtl/ and tb/ in
build/eco1 with a design.json of their own. signoff/courser_spa_eco1.toml signs
the ECO off on those copies and on the ECO stage's layout, with the released
final database as its frozen start.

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
each (about 80 s with the builds):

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

On the ECO's configuration, ``signoff run signoff/courser_spa_eco1.toml --only
lock,design,bench`` passed lock, design (14 of 14) and bench (26 of 26), and
``--only coverage`` passed 3 of 3 items.

Logic trial
-----------

flow/eco1_logic.tcl was tried on a copy of the placed database (3_place.odb)
of a rebuild of the released design, since its routed database was not yet
built, with the patched copy's synthesis (``make eco1-synth``) and 2 threads.
It took 14 s and 0.85 GB:

.. code-block:: text

   netlist: 68777 cells, 1432 port bits
   cones: 16 registers, 95 gates, 45 register outputs and ports read
   ports read, with the nets taken: test_mode test_mode_buffered16211, core_rst_n net362
   dead gates removed: 36
   cells added 95, removed 36, nets touched 159, nets removed 36

Detailed placement moved only the 95 new cells, by 1.9 um at most. The
sign-off checks on the result, with that database as the frozen start:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - ports, pins, pin order, outline and clock tree unchanged; placement fails
       on the 36 removed gates alone, which need the configuration's except
   * - rtl against the patched RTL
     - pass, 7 of 7 items in 192 s; 194 CRC and header registers rest on
       random cycles
   * - rtl on the unchanged database
     - fail on ``replay_timeout[0]`` to ``[4]`` alone, as it must
   * - equiv against the patched synthesis
     - error: 38 CRC and header registers undecided, none of them touched
   * - equiv against the released synthesis with the same cones
     - pass, 6 of 6 items in 43 s

ABC maps the whole block anew for the one changed module, so the patched
synthesis and the released block differ in every XOR tree, and equiv cannot
decide some of them. ``make eco1-reference`` writes the released synthesis with
the same new cones, against which equiv passes; the rtl check ties the layout to
the patched RTL.

On a copy of the same rebuild's routed and filled database (base 6_final.odb,
before its ECO stage) the script took 20 s and 1.1 GB and gave the same counts
and the same 36 removed gates. The fillers that it takes out before legalization
do not count as removed cells. With those gates under the configuration's
except, ``--only frozen,goals`` passed frozen (7 of 7 items) and both own
targets: 95 cells added and 100 nets rerouted, which counts the released nets
whose wires the script destroyed. rtl against the patched RTL passed there too,
7 of 7 items in 231 s.

On the release
--------------

``make eco1-logic ECO1_CORES=2`` on a copy of the rebuild's final database
(eco/6_final.odb as its ECO stage wrote it at the report step, before the trim
and hold rounds) gave the same counts and the same 36 removed gates, in
2 min 42 s with the synthesis check. On its 6_0_eco1_logic.odb, with the copy
as the frozen start, frozen passed 7 of 7 items (95 cells added, 36 removed,
none moved or resized, 100 nets rerouted), both own targets passed, and rtl
against the patched RTL passed 7 of 7 items in 222 s. equiv against the
released synthesis with the same cones passed 6 of 6 items in 39 s. Routing was
not run.

Only bits 0 to 4 change function. With ``ECO1_REGISTERS`` limited to them the
trial added 46 cells, removed 10 and touched 87 nets.
