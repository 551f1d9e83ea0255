Courser-SPA runs
================

Each row is one run of the flow on the full design at 889 ps, SS corner, with
scan flops, clock gates, 5% derates and uncertainty in. Timing is core_clk setup
with ideal clocks and placement parasitics, the other clocks having positive
slack in every run. Overflow and DRC count are not given for runs that stopped
before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Core (um)
   * - ``trial-1``
     - before be8fc89
     - global placement
     - -58.5
     - -2,498
     - not judged
     - 
     - 
     - 71,038 synthesized
     - 181.4 x 220.3
   * - ``trial-2`` global placement
     - 24edc66
     - global placement
     - -106.1
     - -5,674
     - not judged
     - 
     - 
     - 69,338 placed
     - 196.0 x 237.6
   * - ``ci-dry`` detailed placement
     - 24edc66
     - placement with repair
     - -7.8
     - -12.2
     - not judged
     - 
     - 
     - 69,444 placed
     - 196.0 x 237.6
   * - ``pass-1``
     - da615a9
     - global route; detailed route stopped after its first iteration
     - +0.01 (global route, propagated clocks)
     - 0
     - +10.0 at the 10 ps margin
     - none
     - 29,205 after the first iteration
     - 78,215 at global route
     - 196.0 x 237.6
   * - ``route-3``
     - da615a9
     - GDS and a full sign-off run (pass-1 routed again, see *Routed pass*)
     - -313.6 (sign-off, SS, extracted)
     - -15,080 (351 endpoints)
     - -45.7 at FF, -21.1 at TT
     - none
     - none
     - 78,215 routed
     - 196.0 x 237.6
   * - ``pass-2``
     - da615a9
     - global route (clean clone of b30ab62, clock tree onward at 628c6ac)
     - +0.73 (global route, propagated clocks)
     - 0
     - +10.0 at the 10 ps margin
     - none
     - not run
     - 68,768 synthesized
     - 196.0 x 237.6
   * - ``full-1``
     - da615a9
     - GDS and a full sign-off run, one clean ``make signoff`` of commit b814ac6
       (see *Full pass full-1*)
     - -61.8 (sign-off, SS, extracted)
     - -946.3 (74 endpoints)
     - -1.9 at FF
     - none
     - none
     - 74,469 routed
     - 196.0 x 237.6
   * - ``full-2``
     - da615a9
     - GDS and a full sign-off run, one clean ``make signoff`` of commit 525c4c0
       (see *Full pass full-2*)
     - -54.7 (sign-off, SS, extracted)
     - -67.7 (4 endpoints)
     - +0.1 at FF
     - none
     - none
     - 81,232 routed
     - 196.0 x 237.6
   * - ``full-4``
     - da615a9
     - GDS, ECO and a full sign-off run, ``make signoff`` of commit 6322f86
       resumed at the ECO from 141b7ea (see *Full pass full-4*)
     - +8.9 (sign-off, SS, extracted)
     - 0
     - -4.8 at FF in shift mode (1 endpoint)
     - none
     - 3,457 left by the ECO's route; sign-off drc clean on 96 windows
     - 74,283 routed
     - 196.0 x 237.6
   * - ``r1`` (release 1.0)
     - da615a9
     - GDS, ECO and a full sign-off run, one uninterrupted ``make signoff``
       and ``make handoff`` of commit f618efd (see *Release run r1*)
     - +5.9 (sign-off, SS, extracted)
     - 0
     - +0.4 at FF (func), +4.2 at FF (shift)
     - none
     - none (the ECO's full route ended clean); sign-off drc clean on 96
       windows
     - 74,284 routed
     - 196.0 x 237.6
   * - ``r4`` and ``r4f``
     - da615a9
     - GDS, ECO, trim and hold rounds and a full sign-off run, ``make signoff``
       of commit fde2b32 carried on by ``make eco-ff`` of f53ace5 (see
       *Runs r4 and r4f*)
     - +20.3 (sign-off, SS, extracted)
     - 0
     - +5.2 at FF (func and shift)
     - none
     - none by the router; sign-off drc 2 markers of M6.W.3 on 96 windows
     - 74,560 routed
     - 196.0 x 237.6
   * - ``r5`` (release 1.1)
     - da615a9
     - GDS, ECO, trim and hold rounds and a full sign-off run, one
       uninterrupted ``make signoff`` and ``make handoff`` of commit 5f0a870
       (see *Release run r5*)
     - +22.9 (sign-off, SS, extracted)
     - 0
     - +2.3 at FF (func), +5.3 at FF (shift)
     - none
     - none by the router; sign-off drc clean on 96 windows
     - 74,864 routed
     - 196.0 x 237.6
   * - ``r6`` (release 1.2)
     - da615a9
     - GDS, ECO, trim and hold rounds and a full sign-off run with ``lock``
       judged, one ``make signoff`` of commit 14669b2, then ``make handoff``
       and ``signoff run --release`` (see *Release run r6*)
     - +22.9 (sign-off, SS, extracted)
     - 0
     - +2.3 at FF (func), +5.3 at FF (shift)
     - none
     - none by the router; sign-off drc clean on 96 windows
     - 74,864 routed
     - 196.0 x 237.6

   * - ``r7-eco1a`` (ECO 1, not signed off)
     - da615a9 with eco/eco1_rtl.patch
     - ECO 1 on run r7's final database (a rebuild of release 1.2, equal to
       r6's): logic, route of the changed nets alone, finish, own checks and a
       full sign-off run on signoff/courser_spa_eco1.toml (see *ECO 1:
       REPLAY_TIMEOUT of at least 16*): SIGNOFF FAIL on routing, drc, goals
       and record
     - +22.9 (sign-off, SS, extracted)
     - 0
     - +2.3 at FF (func), +5.3 at FF (shift)
     - none
     - none by the router; sign-off routing and drc: 9 corner spacing
       violations on M2 and M3
     - 74,923 routed
     - 196.0 x 237.6
   * - ``r10`` (not signed off)
     - 9ec7bf8
     - repair stage, GDS, trim and hold rounds and a full sign-off run, ``make
       signoff`` of commit e20138f resumed on r9's routed base (see *Layout
       runs r10 to r12 of the repaired RTL*): SIGNOFF FAIL on electrical and
       clocks
     - +21.5 (sign-off, SS, extracted)
     - 0
     - +5.1 at FF (func), +5.1 at FF (shift)
     - none
     - none by the router; sign-off drc clean on 96 windows
     - 74,063 routed
     - 196.0 x 237.6
   * - ``r12`` (release 1.3)
     - 9ec7bf8
     - repair stage, GDS, trim and hold rounds and a full sign-off run with
       ``lock`` judged, ``make signoff`` of commit c6848e0 resumed on r9's
       routed base, then ``make handoff`` (see *Layout runs r10 to r12 of the
       repaired RTL*)
     - +20.3 (sign-off, SS, extracted)
     - 0
     - +5.5 at FF (func), +5.6 at FF (shift)
     - none
     - none by the router; sign-off drc clean on 96 windows
     - 74,126 routed
     - 196.0 x 237.6
   * - ``r13`` (not signed off)
     - da6e5ef
     - the whole flow from an empty build folder, ``make signoff`` of commit
       da6e5ef (see *Deskew wait and FLUSH tag mends, run r13*): the own clock
       report failed at SS (core_clk skew 85.5 ps, insertion 351.4 ps)
     - +24.7 (sign-off, SS, extracted; sign-off itself passed)
     - 0
     - +4.5 at FF (func and shift)
     - none
     - none by the router; sign-off drc clean on its draw
     - 75,118 routed
     - 196.0 x 237.6
   * - ``r14`` (release 1.4)
     - da6e5ef
     - repair stage, GDS, trim and hold rounds and a full sign-off run with
       ``lock`` judged, ``make signoff`` of commit ab8b8e7 resumed on r13's
       routed base, then ``make handoff`` (see *Second leaf buffers, run r14*)
     - +21.1 (sign-off, SS, extracted)
     - 0
     - +5.0 at FF (func and shift)
     - none
     - none by the router; sign-off drc clean on its draw
     - 75,124 routed
     - 196.0 x 237.6
   * - ``r15`` (release 1.5)
     - c3ebbc2
     - synthesis to GDS, repair stage, trim and hold rounds and a full sign-off
       run with ``lock`` judged, one ``make signoff`` of a clean clone from an
       empty build folder, then ``make handoff`` (see *FLUSH count, run r15*)
     - +20.5 (sign-off, SS, extracted)
     - 0
     - +4.7 at FF (func), +5.4 at FF (shift)
     - none
     - none by the router or sign-off's routing check; sign-off drc clean on
       its draw
     - 74,654 routed
     - 196.0 x 237.6

``ci-full`` is ``bash .ci/run`` on a clean clone of commit 754b5c5 with CI set,
an empty home folder and 8 threads: bench and mutants, the flow through global
placement with its checks, ``signoff run --early``, detailed placement and the
floorplan check. It passed in 46 minutes, global placement taking 20 of them,
and its global placement figures equal those of ``trial-2``.

``ci-dry`` is the CI sequence (``make early check-floorplan``) on a clean clone
of commit daba538 with 6 threads. Its global placement gave exactly the figures
of ``trial-2``, which ran with 8 threads. It took 34 minutes.

``ci-dry-2`` is ``bash .ci/run`` on a clean clone of commit 773fb3f with CI set,
an empty home folder and 4 threads. Bench, coverage, mutants and the four-state
checks passed in about 25 minutes, and the placement checks then failed on
check_setup, since they read the flow SDC, whose scan enable is false. With the
placement checks reading the functional SDC (the next commit), the rest of the
sequence passed on the same clone in 12 minutes.

Records of the runs that decided something are in this folder: *Trial
placement*, *First full pass* and *Own checks on bad input*.

``pass-2`` is ``make grt`` on a clean clone of commit b30ab62, whose synthesis
keeps the RTL's register names (68,768 cells). After placement the clone was
moved to commit 628c6ac, which changes only the clock tree stage (the core_clk
trunk), and the run went on from the clock tree: core_clk skew 78.5 ps and
insertion 351.7 ps at SS with placement parasitics, every other tree at most
28.3 ps and 240.8 ps; 2,620 hold buffers. Global routing used 27.70% of the
derated tracks with no overflow. Its detailed routing, started with 12 threads,
was stopped in the first iteration when the machine ran out of memory beside the
sign-off run of ``route-3``.

``full-1`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
b814ac6, which renames the lane clock trees' buffers and nets at the clock tree
stage. It reached GDS and a full sign-off verdict in 4 h 10 min, 2 h 16 min of it
in detailed routing. Its record is *Full pass full-1*.

``ci-dry-3`` is ``bash .ci/run`` on a clean clone of commit b814ac6 with CI set,
an empty home folder and 4 threads, beside the first hour of ``full-1``. It
passed in 39 minutes.

``ci-dry-4`` is ``bash .ci/run`` on a clean clone of commit 7e77e41 (the fixed
scan stitch) with CI set, an empty home folder and 4 threads, beside the sign-off
run of ``full-1`` and the ECO on it. It passed in 38 minutes. The floorplan and
scan check of commit 98cb83a then passed on its placed database, the lockup latch
line included.

``ci-dry-5`` is ``bash .ci/run`` on a clean clone of commit 82c9b58 with CI set,
an empty home folder, 4 flow threads and 2 sign-off jobs, beside the ECO on
``full-1``. It passed in 48 minutes, bench with 26 items.

``ci-dry-6`` is ``bash .ci/run`` on a clean clone of commit 525c4c0 with CI set,
an empty home folder, 4 flow threads and 4 sign-off jobs, beside the first hour
of ``full-2``. Bench (26 items), coverage, mutants, the four-state checks and
``signoff run --early`` passed; the floorplan and scan check failed on "16 chains
of 0 to 985 flops", a fault of the check: with the 20% slew margin placement
repair put 5 repeaters between chain 15's last flop and its scan_out port, and
the check followed at most 4 buffers. Commit 0b591b0 follows up to 16, after
which the check passed every line on the same placed database.

``ci-dry-7`` is ``bash .ci/run`` on a clean clone of commit 0b591b0 with CI set,
an empty home folder, 4 flow threads and 4 sign-off jobs, beside ``full-2``'s
clock tree, global and detailed routing. It passed in 46 minutes.

``grt-4`` is the flow of commit c8d1d25 (the register file clock delay) from the
clock tree stage through global routing, on the placed database of commit
0b591b0 (the same as ``full-2``'s) with 2 threads for the tree and 3 for global
routing, beside ``full-2``'s detailed routing. core_clk skew 52.1 ps at SS and
55.5 ps at FF and insertion 350.3 ps at SS at the clock tree stage (clock
report, placement parasitics); 8,958 hold buffers there and 739 more at global
route; setup +40.2 ps and hold +18.0 ps after repair at global route, against
+40.0 and +18.0 ps with 581 hold buffers in ``full-2``; no overflow, 27.50% of
derated tracks. See *Clock tree trials*.

``full-2`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
525c4c0 (repair margins, test_mode repair, scan_in port buffers, M8 and M9 at a
10 um pitch). It reached GDS and a full sign-off verdict in 4 h 47 min, 2 h 35
min of it in detailed routing. Its record is *Full pass full-2*.

``ci-dry-8`` is ``bash .ci/run`` on a clean clone of commit 501b929 with CI set,
an empty home folder, 4 flow threads and 4 sign-off jobs. It passed in 32
minutes: bench (26 items), coverage, mutants, the four-state checks, the
placement checks, ``signoff run --early`` and the floorplan and scan check.

``goals-1`` is ``signoff run --only size,placement,goals`` on ``full-2``'s
database with the outline goal of the locked limits. The die measured
47,515.6368 um2 against a locked bound of 47,515.6 um2 at most, so the goal
fails by 0.04 um2 of rounding; the item stands in signoff/pending.

``flow-timing-1`` is ``make flow-timing`` on ``full-2``'s final database and
SPEF: every worst setup and hold slack of both modes at SS, TT and FF equals
sign-off's to 0.1 ps. Its record is *Flow timing against sign-off on run
full-2*.

``ci-fast`` is ``bash .ci/run`` with the function checks, the four-state checks
and the flow side by side under ``make -j`` (6 flow threads, 7 sign-off jobs on
15 cores), on a clean clone of commit 7f83f17 with the changed CI files, CI set
and an empty home folder, beside an ECO run and clock tree trials. It passed in
24 min 1 s, against 32 min 12 s for the same checks one after another at 4
threads: function checks 7:18 beside the flow, synthesis to global placement
18:15, the placement checks and ``signoff run --early`` 5:46 after it, detailed
placement and the floorplan check 5:03 beside them. Global placement gave the
same database (same checksum) at 4, 6 and 8 threads. The records *Planned size
against run full-2* and *Hold buffers of run full-2* break down ``full-2``'s
cells and hold buffers.

``cts-b0`` to ``cts-c11`` ran the clock tree stage alone, without timing repair,
on the placed database of commit 0b591b0 (the same as ``full-2``'s). ``cts-c11``
is the tree of commit 8b0dd78: core_clk 45.3 ps of skew and 330.4 ps of
insertion at SS, 39.1 and 242.6 ps at FF, with placement parasitics. Their record
is *core_clk tree, second design*.

``grt-5`` is the flow of commit 8b0dd78's tree stage with a hold margin of 8 ps,
from the clock tree stage through global routing on the same placed database,
with 4 threads: 1,939 hold buffers at the clock tree stage and 316 at global
route (8,956 and 581 in ``full-2``), setup +40.2 ps after repair at global
route, no overflow, 27.31% of derated tracks; core_clk skew and insertion as in
``cts-c11``.

``eco-1`` is the ECO stage on ``full-2``'s routed database in two rounds. The
first (sizing, pin swaps, hold buffers) stopped in detailed routing with
DRT-1231; the second made 57 threshold voltage swaps and no routing change. Its
record is *Post-route ECO on run full-2*.

``ci-10`` is ``bash .ci/run`` on a clean clone of commit 8b0dd78 with CI set and
an empty home folder, beside ``make handoff`` and a sign-off slack run. It
passed in 21 min 0 s.

``eco-2`` is the ECO stage of commit 8b0dd78 with hold repair on, on
``full-2``'s routed database: 6 hold buffers, 309 nets to reroute, 1,520
detailed routing violations after the first iteration (40 min, 36.1 GB at 8
threads); stopped in the second iteration at 1,210. See *Post-route ECO on run
full-2*.

``eco-3`` is the ECO stage of commit 7ee04c6 (hold by threshold voltage swaps,
SPEF read for each corner) on ``eco-1``'s final database: 11 swaps, no routing,
worst hold +0.1 to +5.4 ps in sign-off (``--only slack``), setup unchanged at
+21.1 ps. See *Post-route ECO on run full-2*.

``eco-x`` is a trial of the ECO stage's routing on ``eco-1``'s database with 11
forced hold buffers and guides only on the 517 touched nets; stopped by memory
in detailed routing's first iteration (10% in 14 min at 4 threads, 20.6 GB),
beside ``full-3``. See *Post-route ECO on run full-2*.

``full-3`` was ``make signoff`` on a clean clone of commit 2e2dd09, resumed at
the ECO stage from 6322f86; the machine was shut down during the ECO's detailed
routing, and only its log's figures before that remain. See *Full pass full-3*.

``full-4`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
6322f86 with 8 and 12 threads, resumed at the ECO stage from commit 141b7ea
after DRT-1231 stopped the ECO's routing. Base flow to GDS in 1 h 21 min
(detailed route 48 min, 37.3 GB); the ECO routed in its third attempt but left
3,457 router violations; SIGNOFF FAIL on one shift hold endpoint at FF
(-4.8 ps) and a stale pending row. See *Full pass full-4*.

``ci-12`` is ``bash .ci/run`` on a clean clone of commit 6322f86 with CI set
and an empty home folder, beside the first 20 minutes of ``full-4``. It passed
in 12 min 31 s: bench (26 items), coverage, mutants, the four-state checks, the
placement checks, ``signoff run --early`` and the floorplan and scan check.

``eco-trial-1`` and ``eco-trial-2`` are ``make eco-route-trial`` at commits
57e88e9 and 8249133: the ECO's route scripts on the flow's gcd example for
ASAP7, 2 threads, 4 min 16 s and 5 min 27 s. A second detailed route in one
session held at 7 violations to its last iteration, while each route in a
session of its own ended clean; the incremental route stopped after two
iterations failed its check on 9 violations. See *ECO routing in sessions of
their own*.

``ci-13`` is ``bash .ci/run`` on a clean clone of commit 8b50b8d with CI set and
an empty home folder, beside the clock tree and global route stages of ``r1``.
It passed in 10 min 34 s: bench (26 items), coverage, mutants, the four-state
checks, the placement checks, ``signoff run --early`` and the floorplan and scan
check.

``r1`` is ``make signoff SIGNOFF_FLAGS=--record; make handoff`` on a clean
clone of commit f618efd with 8 and 12 threads, uninterrupted, 3 h 6 min. The
ECO's incremental route stopped on DRT-1231 at pin access, and its full route
in a session of its own ended clean after 49 min. SIGNOFF FAIL only on a stale
pending row (shift hold at FF, which now passes at +4.2 ps) and open on the
die area; the core_clk tree misses its skew and insertion limits at SS (90.6
and 362.2 ps). Every hand-off view built and read back. See *Release run r1*.

``r1-pending`` is ``signoff run signoff/courser_spa.toml -j 8`` on ``r1``'s
build folder from a clean clone of commit f6f66f5, whose pending file no
longer has the shift hold row: SIGNOFF OPEN, 27 passed, open only on the die
area goal (24 min). See *Release run r1*.

``ci-14`` is ``bash .ci/run`` on a clean clone of commit 7cf3296 (the release
text) with CI set and an empty home folder, alone on the machine but for a
3-second report. It passed in 11 min 56 s.

``grt-estimate-1`` is flow/trial/grt_clock_estimate.tcl on ``r1``'s global
route database: core_clk on the global route's own estimate reads 50.5 ps of
skew and 338.4 ps of insertion at the slow corner, near the placement estimate
and far from the routed 90.6 and 362.2 ps. See *Where routing adds core_clk
skew*.

``ci-15`` is ``bash .ci/run`` on a clean clone of commit 5a2b657 with CI set and
an empty home folder, alone on the machine. It passed in 10 min 39 s.

``clock-layers-1`` and ``clock-layers-2`` are flow/trial/clock_layers.tcl on
``r1``'s clock tree database: the global route with clock nets above the
leaves on M6 and M7 and a double width and spacing rule on the core_clk
trunk. The first had a rule that left the spacing on M1 to M3 at zero and no
pin access step; it took about 36 min and its estimate printed nothing. The
second, with the rule of commit 6f2e820 and the flow's pin access, routed with
no overflow in 12 min 42 s (1 min 55 s in r1) and estimated core_clk at 41.7
ps of skew and 300.2 ps of insertion at SS (50.5 and 338.4 ps in
``grt-estimate-1``). See *Where routing adds core_clk skew*.

``eco-access-1`` is flow/eco_route.tcl in incremental mode on ``r1``'s
6_0_eco_placed.odb at 8 threads, with the SE pin on which r1's incremental
route had stopped listed for rerouting. It got past that pin, left 2,298 and
766 violations after its first two iterations (about 20 min each) and
reported two new pins without access point at the start of the third; it was
stopped there, 45 min in, to free memory. See *ECO routing in sessions of their
own*.

``handoff-flat-1`` is ``make handoff-flat`` on ``r1``'s hand-off views at SS
and FF, 91 s: the timing models read up to 28.1 ps more setup and 20.3 ps more
hold slack than flat timing on the input ports, within 3 ps without derates.
See *Hand-off views*.

``r2`` is ``make signoff SIGNOFF_FLAGS=--record; make handoff`` on a clean
clone of commit 6f2e820. It was stopped by hand in its base detailed route,
46 min in, when ``eco-access-1`` showed that its ECO stage could spend up to
three incremental routes of 20 min an iteration before the full route; no
figure of it is used beyond the clock tree stage, which equalled r1's (330.4
ps latest register, 312 leaves delayed).

``r3`` is ``make signoff SIGNOFF_FLAGS=--record; make handoff`` on a clean
clone of commit 3fe90c2 (r2's flow with the ECO's incremental route off). Its
clock tree stage again equalled r1's. The global route took 13 min 7 s with
no overflow. The base detailed route went 24,393, 2,696, 1,634, 93, 35, 33,
33 and then held at 15 violations from the 10th iteration on, all ``Rect
Only`` on M5 at the via stacks of core_clk_trunk_0_out and core_clk_trunk_1_out,
where their rule made the M5 wire twice the default width. The run was
stopped by hand at 1 h 55 min, in the 16th iteration, since the ECO's full
route would have met the same rule and stopped. Commit 671d8a6 keeps the
double width on M6 and M7 only.

``ci-16`` is ``bash .ci/run`` on a clean clone of commit b707c3b with CI set and
an empty home folder, beside ``r3``'s detailed route and the trial that
followed it. It passed in 12 min 50 s.

``route-trunk-rule-1`` is flow/trial/route_trunk_rule.tcl on ``r3``'s global
route database with the trunk rule of commit 671d8a6, at 12 threads: the
detailed route ended clean in its eighth iteration, about 50 min, and after
extraction core_clk read 57.6 ps of skew and 311.4 ps of insertion at SS (48.1
and 227.3 ps at FF); every tree passed at both corners. Func setup -42.4 ps at
SS and hold -6.3 ps at FF before any ECO. See *Where routing adds core_clk
skew*.

``ci-17`` is ``bash .ci/run`` on a clean clone of commit ecb2862 with CI set and
an empty home folder, started beside the reports of ``route-trunk-rule-1``. It
passed in 9 min 56 s.

``flow-timing-icg-1`` is ``make flow-timing``'s three shift sessions on
``r1``'s final database with scripts/icg_liberty.tcl, about 80 s side by side:
shift setup read 4,275.2, 4,359.3 and 4,407.7 ps at SS, TT and FF, equal to
sign-off's, where the flow had read 6 to 7 ps less. Without the copies the
clock gates' arcs were dropped under ``scan_en`` at 1, and 6,736 gated
registers had no scan_clk arrival. See *Flow timing against sign-off on run
full-2*, section *Shift setup: clock gates with SE held at 1*.

``trim-r1`` is ``make eco-trim ROUTE_CORES=4`` of commit fde2b32 on copies of
``r1``'s final database, SDC and SPEF: 57 threshold voltage swaps and no
routing. Flow timing then read func setup +19.6 ps at SS (r1 +5.9) and hold
+3.3 ps at FF (r1 +0.4), 6 min 37 s. See *Trim round after the ECO's reroute*.

``ci-18`` is ``bash .ci/run`` on a clean clone of commit 82e1050 with CI set and
an empty home folder, beside the placement and clock tree stages of ``r4``. It
passed in 10 min 50 s.

``r4`` is ``make signoff SIGNOFF_FLAGS=--record; make handoff`` on a clean
clone of commit fde2b32 (started 03:23:22 UTC): base route clean in 8
iterations, ECO and its full reroute clean, trim round, own checks passing
with every clock tree inside its limits (core_clk 55.9 ps and 309.5 ps at SS).
Its sign-off run was stopped by hand after slack failed on hold at FF (-3.8
ps, 2 endpoints, the ECO's stale port budgets). Two earlier starts of the same
command (commits c6df46b and c501b04) were stopped by hand in their first 17
minutes, each for a commit that changed the ECO or the report scripts.
``r4f`` is ``make eco-ff`` of commit f53ace5 on a copy of r4's results, then
the own checks, the picture, ``signoff run --record`` and ``make handoff``:
SIGNOFF FAIL on drc alone (2 markers of M6.W.3 at the trunk's double width),
goals open, slack 39 of 39. See *Runs r4 and r4f*.

``flow-timing-r4`` is ``make flow-timing``'s func sessions on r4's final
database: -3.8 ps of hold at FF, as sign-off. ``flow-timing-r4f`` is all six
sessions on r4f's final database, equal to sign-off's twelve figures.

``ci-19`` is ``bash .ci/run`` on a clean clone of commit 992eab6 with CI set and
an empty home folder, alone on the machine. It passed in 9 min 42 s.

``r5`` is ``make signoff SIGNOFF_FLAGS=--record; make handoff`` on a clean
clone of commit 5f0a870 (started 08:54:50 UTC on 2026-12-23), the trunk at
0.096 um on M6 and M7: base route and the ECO's full reroute clean, trim round,
hold round at FF with nothing to do, own checks passing, and ``SIGNOFF OPEN
courser_spa (not signed off): 26 passed; open: goals`` with drc clean on the
default 96 windows. Release 1.1. See *Release run r5*.

``flow-timing-r5``, ``cell-breakdown-r5`` and ``hold-buffers-r5`` are ``make
flow-timing``, ``make cell-breakdown`` and ``make hold-buffers`` on r5's final
database after its hand-off: flow timing equal to sign-off's twelve figures,
74,864 standard cells and 2,346 hold buffers. ``integration-tables-r5`` is
``make integration-tables`` on the same database, the source of the integration
notes' macro, port, scan and supply tables.

``handoff-flat-r5`` is ``make handoff-flat`` on r5's hand-off views: the
Liberty models read at most 27.3 ps more setup slack (model_rsp_data, SS) and
19.4 ps more hold slack (trace_in, SS) than flat timing of the netlist with its
SPEF and the 5% derates, and at most 3.2 ps more hold slack (rx_data, SS) and
0.7 ps more setup slack than flat timing without the derates.

``drc-seed2-r5`` to ``drc-seed5-r5`` are ``signoff run --only drc --seed N``
(N from 2 to 5, 7 or 8 jobs, each in its own output folder) on r5's GDS: four
more draws of 96 of the 480 windows, each clean, in 7 to 9 minutes a draw. The
draws may overlap one another and the default draw, so not every window has
been checked.

``ci-20`` is ``bash .ci/run`` on a clean clone of commit 0a13cd5 with CI set and
an empty home folder, beside r5's checks at 2 threads a session. It passed in 9
min 56 s.

``r6a`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
b812215 beside a copy of the locked limits (started 18:20 UTC on 2026-12-23),
stopped by hand when it reached its sign-off run so that r6 could route alone.
Its base route and ECO reroute repeated r5's violation counts by iteration,
and its own checks passed. ``handoff-r6a``, ``handoff-flat-r6a`` and
``handoff-flat-old-r6a`` ran the new hand-off scripts on r6a's base route
while they were written (*Hand-off views*). ``handoff-final-r6a`` is ``make
handoff HANDOFF_JOBS=2`` of commit af94a65 on r6a's final database: every view
built and read back, the standalone constraints within 1 ps of the committed
ones at SS, TT and FF in both modes.

``r6`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
14669b2 beside a copy of the locked limits (started 20:23:40 UTC on
2026-12-23, ended 00:31:21), its detailed route starting after r6a's ECO
reroute had ended: ``SIGNOFF PASS courser_spa: 28 passed`` with ``lock`` judged, every own
check passing, every router and repair figure and every sign-off figure equal
to r5's. ``release-r6`` is ``signoff run --release`` on r6's build:
``SIGNOFF PASS courser_spa: 29 passed``. ``handoff-r6`` is ``make handoff`` of
commit 5067c98 on r6's final database (a clone of its own, with
HANDOFF_RESULTS set): every view built and read back, the standalone
constraints within 0.01 ps of the committed ones at SS, TT and FF in both
modes. ``handoff-flat-r6`` and ``handoff-flat-old-r6`` are ``make
handoff-flat`` and ``make handoff-flat-bad`` on those views, and
``scan-shift-exceptions-bad-r6`` is the scan shift check's bad input on r6's
database. Release 1.2. See *Release run r6*.

``drc-seed6-r6a`` to ``drc-seed8-r6a`` are ``signoff run --only drc --seed N
-j 2`` (N from 6 to 8) on r6a's final GDS, which equals r6's but for its
creation dates: each clean. With r6's default draw they judged 232 of the die's
480 windows (scripts/drc_windows.py); 248 windows were never drawn. See *drc
over the die* in *Release run r6*.

``ci-22`` is ``bash .ci/run`` on a clean clone of commit cfa6a57 with CI set and
an empty home folder, alone on the machine. It passed in 10 min 30 s.

``eco1-dev-1`` to ``eco1-dev-5a`` are the ECO 1 route stage's development runs
on a copy of r6's final database, and ``eco1-equiv-p12`` is ``signoff run
--only equiv`` at a patience of 12 on the ECO's logic stage database against
the patched copy's synthesis (30 CRC registers undecided); ``eco1-test-1``,
``eco1-bench-1`` and ``eco1-compare-bad-1`` are ``make eco1-test``, ``make
eco1-bench`` and ``make eco1-compare-bad``. See *ECO 1: REPLAY_TIMEOUT of at
least 16*.

``r7`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
64b7c3c beside a copy of the locked limits, started at 01:03 UTC on
2026-12-24. Its ECO full route was killed by the kernel for want of memory at
about 03:25 while ECO 1's route trials ran beside it; ``make signoff`` started
again in the same clone at 03:35 went on from the flow's ECO stage and ended at
05:31:08: ``SIGNOFF PASS courser_spa: 28 passed``, every own check passing.
Its base and final databases, its layout picture and every sign-off figure but
the simulator's run time equal r6's, byte for byte where they are files, and
``--record`` left runs/signoff.csv unchanged: release 1.2 rebuilds unchanged.
``r7-eco1a``, ``r7-eco1b``, ``r7-eco1c`` and ``r7-eco1`` are ``make eco1`` of
commits 7ce4aee, 720dfcb, cd6ec67 and 895860c on r7's final database, the last
three with the route stage's corner check in three forms; none is signed off.
``eco1-handoff-dev`` and ``eco1-handoff-flat-dev`` are the hand-off views from
eco1-dev-5's database (equal to r7-eco1a's) and their flat-timing check, and
``eco1-timing`` is ``make eco1-timing`` on it; see *ECO 1: REPLAY_TIMEOUT of at
least 16*. ``ci-23`` is
``bash .ci/run`` on a clean clone of commit 7ce4aee with CI set and an empty
home folder, beside r7's stages after its route: it passed in 13 min 35 s.

``ci-24`` is ``bash .ci/run`` on a clean clone of commit a6f6a40 with CI set
and an empty home folder, alone on the machine but for idle runs: it passed in
12 min 7 s, the ECO's bench and bench items included.

``function-1``, ``four-state-1`` and ``faults-1`` are ``make function``, ``make
four-state`` and ``signoff run --only lock,design,bench,faults`` on the
repaired RTL of commits 7e0d4c6 and 9ec7bf8, the last with the fault entries of
commit d31c5cb; see *Link, lane and model-port repairs*. ``ci-25`` is ``bash
.ci/run`` on a clean clone of commit d31c5cb with CI set and an empty home
folder, beside run r8's global route: it passed in 19 min 31 s, the faults
check (7 of 7) and the bench at depth 12 included.

``signoff-own-check-bad-1`` is ``make signoff-own-check-bad`` at commit
4e9e441: the four-state check failed on its bad input, sign-off's lock check
passed (``SIGNOFF PARTIAL``), and ``make signoff`` failed on the own check. In
``ci-26`` (``bash .ci/run`` on a clean clone of commit 639b4b8, with no locked
limits beside it) the lock check had nothing to judge, sign-off failed for
judging nothing, and CI failed after 12 min 47 s. The target now runs the
design check too; ``signoff-own-check-bad-2`` passed beside and away from the
locked limits.

``r8`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
9ec7bf8, stopped in global routing; ``grt-probe-1`` to ``grt-probe-3`` are
global routes alone on its clock tree database; ``r9`` is ``make signoff`` of
commit 7f26d6b in r8's clone from the clock tree stage on. See *Layout runs r8
and r9*.

``ci-27`` is ``bash .ci/run`` on a clean clone of commit 61eca29 with CI set and
an empty home folder, beside run r9's global and detailed route: it passed in
19 min 29 s, ``make signoff-own-check-bad`` included.

``r10`` is ``make signoff SIGNOFF_FLAGS=--record`` of commit e20138f in r8's
clone, resumed at the flow's repair stage on r9's routed base database: its
sign-off failed electrical and clocks. ``handoff-r10`` is ``make handoff`` of
e20138f on r10's final database, stopped after 27 steps (all passed) when r10
failed. ``leaf-probe-1`` to ``leaf-probe-4`` are scratch sessions on r10's
final database with placement parasitics that compared clock repeater
positions and sizes, and ``leaf-probe-spef`` the same edit with r10's SPEF
read. ``r11`` is ``make signoff SIGNOFF_FLAGS=--record`` of commit 53ffedc
(r10's electrical repair) in a clone with r8's build folder, stopped at 03:15
at the end of its full route's first iteration once r10's clock slew miss had
been read. ``r12`` is ``make signoff SIGNOFF_FLAGS=--record`` of commit c6848e0
in the same clone, resumed the same way: ``SIGNOFF PASS courser_spa: 29 passed`` with every own check passed. ``handoff-r12`` and
``handoff-flat-r12`` are ``make handoff`` and ``make handoff-flat`` on r12's
final database. Release 1.3. See *Layout runs r10 to r12 of the repaired RTL*.

``ci-28`` is ``bash .ci/run`` on a clean clone of commit c6848e0 with CI set, an
empty home folder and ``CI_CORES=4`` (one flow thread, one sign-off job),
beside run r12's detailed route: it passed in 52 min 25 s.

``r13`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
da6e5ef from an empty build folder: routed clean, own clock report failed at
SS. ``clock-growth-r13`` is ``make clock-growth`` on its clock tree and final
databases, and ``leaf-clone-probe`` three scratch sessions on its routed base
that compared the flow's clock repeaters with a second leaf buffer.
``handoff-r13`` is ``make handoff`` on its final database, stopped once the
clock report had failed. ``lane-wait-1`` and ``lane-wait-bad-1`` are
``make lane-wait`` and ``make lane-wait-bad`` at commit d4ad438. ``ci-29`` and
``ci-30`` are ``bash .ci/run`` on clean clones of commits d4ad438 (6 cores, 35
min 5 s) and af31ed7 (4 cores, 66 min 29 s) with CI set and an empty home
folder, beside r13: both passed, as did ``ci-31`` on commit 97e44e8 (6 cores,
37 min 0 s). See *Deskew wait and FLUSH tag mends, run
r13*.

``r14`` is ``make signoff SIGNOFF_FLAGS=--record`` of commit ab8b8e7 (the
second leaf buffer rule) in r13's clone, resumed at the flow's repair stage on
r13's routed base database, whose sign-off failed routing on one M4 corner
spacing violation; then ``make eco-drc`` of commit 6c410bf on its final
database, and the own checks, the picture and ``signoff run --record`` again,
started side by side: ``SIGNOFF PASS courser_spa: 29 passed`` with every own check passed.
``leaf-clone-probe-2`` is two scratch sessions on r13's routed base that read
the clock pin slew under the old and the new rule, and ``setup-check-r14`` a
fresh session on r14's first final database. ``handoff-r14-pre``,
``handoff-flat-r14-pre`` and ``handoff-flat-bad-r14-pre`` are ``make handoff``,
``make handoff-flat`` and ``make handoff-flat-bad`` on the first final database
and its views, ``handoff-r14`` and ``handoff-flat-r14`` ``make handoff`` and
``make handoff-flat`` on the released one. Release 1.4. See *Second leaf
buffers, run r14*.

``ci-32`` is ``bash .ci/run`` on a clean clone of commit 9548646 with CI set and
an empty home folder, on the otherwise idle machine: it passed in 22 min 41 s,
with mutants 29 of 30 and 19 of 20 and faults 10 of 10.

``r15`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
c3ebbc2 (the FLUSH count) from an empty build folder, moved forward to commit
48b7515 (testbench items, planted fault) before its sign-off run: ``SIGNOFF
PASS courser_spa: 29 passed`` with every own check passed, in 5 h 4 min 12 s.
``handoff-r15``, ``handoff-flat-r15`` and ``handoff-flat-bad-r15`` are ``make
handoff``, ``make handoff-flat`` and ``make handoff-flat-bad`` on its final
database. ``ci-33`` is ``bash .ci/run`` on a clean clone of commit 48b7515
with CI set, an empty home folder and ``CI_CORES=4``, beside r15's routes: it
passed in 64 min 54 s. Release 1.5. See *FLUSH count, run r15*.

``ci-34`` is ``bash .ci/run`` on a clean clone of commit 8621893 with CI set and
an empty home folder, on the otherwise idle machine: it passed in 22 min 23 s,
with the RTL runs at 26.91 s, mutants 29 of 30 and 19 of 20 and faults 11 of 11.
