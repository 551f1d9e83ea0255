Release run r6
==============

Run ``r6`` is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 14669b2 with an empty build/, checked out beside a copy of the folder
that holds the locked limits, so that sign-off judged ``lock``. The flow ran
with its pinned 8 threads up to global routing and 12 from detailed routing on.
It started at 20:23:40 UTC on 2026-12-23 and ``make signoff`` ended at 00:31:21 on 2026-12-24
(4 h 7 min 41 s). ``make handoff`` of commit 5067c98, whose changes after
14669b2 touch only the hand-off scripts and the records, ran in a clone of its
own on r6's final database (HANDOFF_RESULTS set), and ``signoff run
--release`` ran on r6's build in an output folder of its own, both beside r6's
own checks and sign-off run.
It is release 1.2.

The design, the flow and the outline are those of run r5. Commit b812215 copied
the locked limits again, whose die area bound now reads 47,515.6 to 47,515.7
um2 and holds the frozen outline (198.18 x 239.76 um, 47,515.6368 um2), and
emptied signoff/pending. Commit 14669b2 added the disturbed shift to the scan
shift check. No report called for a change to the RTL, the constraints or the
flow.

Stages
------

Times are the flow logs' elapsed times, or the differences of the log files'
times where a step has no elapsed line. With run r6a and the drc draws beside
it, the same router iterations took about a quarter longer than in r5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow logs)
   * - Synthesis to detailed placement
     - 21 min 33 s
     - beside run r6a's detailed route; as r5
   * - Clock trees, repair
     - 7 min 54 s
     - as r5
   * - Global route, repair
     - 39 min 8 s
     - no overflow, as r5
   * - Detailed route
     - 1 h 4 min 53 s (the router's own 1 h 0 min 40 s)
     - 24,160, 2,631, 1,722, 43, 9, 7, 6, 6, 0 violations by iteration:
       clean; peak 36.7 GB resident at 12 threads
   * - Fill, final report, GDS
     - about 5 min
     -
   * - ECO, repair (flow/eco.tcl)
     - about 2 min
     - 58 threshold voltage swaps and 1 upsize, 28 hold swaps and 7 hold
       buffers; 9 cells added, 20 nets rerouted
   * - ECO, full route
     - about 57 min (the router's own 54 min 2 s)
     - 24,205, 2,757, 1,664, 31, 4, 2, 2, 0 violations by iteration:
       **clean**; peak 35.5 GB
   * - ECO, antennas, fill, report, GDS
     - about 5 min
     -
   * - Trim round
     - about 8 min (with a second report and GDS)
     - 22 setup swaps and 8 hold swaps, worst hold +5.09 ps in the ECO's
       session
   * - Hold round at the fast corner alone (``make eco-ff``)
     - about 1 min
     - worst hold above the 1 ps floor: nothing to do
   * - Own checks, picture
     - about 9 min
     - four-state, scan shift (16 chains, disturbed), reports and power
       sources pass
   * - ``signoff run --record``, 8 jobs
     - about 26 min
     - **SIGNOFF PASS**, 28 passed, ``lock`` judged
   * - ``signoff run --release``, 6 jobs, beside the two rows above
     - 33 min 26 s
     - **SIGNOFF PASS**, 29 passed
   * - ``make handoff`` of commit 5067c98, beside the rows above
     - 17 min 22 s
     - every view built and read back

Every router and repair figure equals r5's (*Release run r5*): the violation
counts of each iteration, the ECO's 58 threshold voltage swaps and 1 upsize,
28 hold swaps and 7 hold buffers, the trim round's 30 swaps and the hold round
at the fast corner, which found nothing below its 1 ps floor.

Own checks (build/reports)
--------------------------

- Clock report, extracted, on the release database: core_clk skew **57.0 ps
  at SS** and 51.4 ps at FF, insertion **308.8 ps at SS** and 229.1 ps at FF
  (limits 80 and 350 ps); every one of the twelve trees passes at both corners
  (24 items each).
- Gray pointers: 44 buses pass at SS and at FF; at most 20.1 ps of spread and
  145.8 ps of delay at SS (limits 120 and 700), 12.0 and 74.6 ps at FF.
- SLVT share 11.70% of 74,864 cells (limit 28%); outline 2 items pass; the
  feed points equal signoff/power_sources.toml.
- Four-state reset simulation passes. The scan shift check passes through all
  16 chains of the final netlist with random values forced in each of 2,034
  shift cycles on the 15,745 scan flip-flops' D inputs, the 24 reset
  synchronizer outputs and the 13 memories' read data (1,856 bits), which are
  the endpoints of the shift mode's three false paths inside one clock (run
  ``scan-shift-exceptions-bad-r6`` is its bad input, in *Own checks on bad
  input*).

Sign-off
--------

Sign-off of r6 (build/signoff/full/report.json)::

    SIGNOFF PASS courser_spa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 262 s
   PASS  drc          3 of 3 items passed, 1394 s
           note: the deck ran on 96 of the die's 480 windows; --seed draws others
           note: 73456 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  goals        3 of 3 items passed, 0 s

Every check passed: lock, placement, size, structure, grid, design,
crossings, parasitics, electrical, slack, corners, equiv, lvs, coverage, rtl,
bench, routing, power, constrained, clocks, exceptions, sdc, gatesim, macros,
ir, drc, mutants and goals. runs/signoff.csv, written by ``--record`` in r6's
clone, is equal to r5's in every figure, and the layout picture
(runs/routed.png) is equal to r5's byte for byte.

- Slack: 39 of 39 items. Func setup **+22.9**, +156.0 and +212.7 ps at SS, TT
  and FF; hold +17.1, +14.2 and **+2.3** ps. Shift setup +4,180.4, +4,289.5
  and +4,352.5 ps; hold +26.2, +14.2 and +5.3 ps.
- Die area 47,515.6368 um2 within the locked 47,515.6 to 47,515.7 um2.
- Clock slew worst 47.7 ps (limit 60). Bench 26 of 26 items, coverage 99.81%
  of lines and 99.07% of branches, mutants 29 of 30 and 19 of 20 in control,
  gatesim 24 of 24 items.
- 74,864 placed standard cells, cell area 12,153.1 um2, utilization 55.5%;
  wire 795,492 um, 870,120 vias; router violations 0; 68,755 cells
  synthesized. Power 105.2 mW (66.6 mW macros, 18.1 mW clock, 2.0 mW
  leakage); static drop 2.18% (15.3 mV) of VDD.

The exceptions check notes, as in r5, that the three false paths of the shift
constraints inside one clock (constraints/courser_spa_shift.sdc lines 41, 50
and 55: the scan flops' D pins, the reset synchronizers and the memories) are
not proved by sign-off. The scan shift check's disturbed shift is the
assertion that covers them, and each of the three lines names it.

Release bars
------------

``signoff run signoff/courser_spa.toml --release -j 6 --out
build/signoff/release`` on r6's build, started once the trim and hold rounds had
written the final database, read::

    SIGNOFF PASS courser_spa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No release bar opened an item.

Runs beside r6
--------------

Run ``r6a`` is the same ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of commit b812215 beside a copy of the locked limits, started at 18:20 UTC. It
gave the databases on which the scan shift check's disturbance and the new
hand-off scripts were first run. Its base route and its ECO reroute repeated
r5's violation counts by iteration, and its own checks (the scan shift check
before the disturbance) passed, with core_clk at 57.0 ps of skew and 308.8 ps
of insertion at SS. r6 was started so that its detailed route began after
r6a's ECO reroute had ended, since two routers do not fit in 48 GB, and r6a
was stopped by hand when it reached its sign-off run, which would not have fit
beside r6's router either.

drc over the die
----------------

Sign-off's drc cuts the die into 480 windows of about 10 um (20 columns by 24
rows) and runs the deck on 96 of them, drawn with a weight that grows with the
signal wiring in each window. Further draws were run with ``signoff run --only
drc --seed N -j 2``, each in an output folder of its own, on the final GDS of
run r6a, which equals r6's GDS in every record but the creation dates of its
228 structures (a record by record comparison of the two files). Seeds 6, 7
and 8 ran beside r6's routers (28 to 32 minutes a draw), and each passed with
no marker beyond the stock rules. scripts/drc_windows.py reads which square of
the die each window cut in a drc folder covers and counts the squares judged
by the default draw of r6 (its sign-off run, and the release run, which drew
the same 96), and by seeds 6, 7 and 8. The draws judged **232 of the 480
windows**, every one clean, and 248 were never drawn. Seeds 6, 7 and 8 added
59, 44 and 33 windows. The unjudged windows lie mostly in the columns of the
virtual lane and replay memories (x from about 50 to 110 um), where the draw's
weight is lowest, and along the top row. Covering them by draws would take
many more runs at about 8 minutes each on a free machine. Map of the judged
windows (``#``), north at the top::

    #.......##.####....#
    #.###.....#####.....
    ####.#.....######...
    #######....####.....
    .#####.#...###......
    #####......##.......
    ######.....###...##.
    #####......###..##..
    ######.....###.###.#
    ###.##....####.##.##
    #####.......##..##.#
    #.####.....###.....#
    #####.....####.###.#
    ####.......##...##.#
    #####......#.#..####
    ###.##.....##..##..#
    ##.##......###.##.##
    ####........##.##.#.
    #####......###.##...
    ##.###......#..##...
    .####......##..###..
    .###........#####...
    ####...#.#..##.##...
    .###................

