Release run r5
==============

Run ``r5`` is one ``make signoff SIGNOFF_FLAGS=--record; make handoff`` on a
clean clone of commit 5f0a870 with an empty build/ (a link to a fresh folder),
with the flow's pinned 8 threads up to global routing and 12 from detailed
routing on. It started at 08:54:50 UTC on 2026-12-23; ``make signoff`` ended at
11:49:13 (2 h 54 min) and ``make handoff`` at 11:56:50. It is release 1.1.

Its flow differs from runs r4 and r4f (*Runs r4 and r4f*) in one thing: the
core_clk trunk's routing rule gives its two nets 0.096 um on M6 and M7, three
times the 0.032 um minimum, where r4 had 0.064 um (commit 5f0a870). The deck's
M6.W.3 and M7.W.3 forbid a width that is an even multiple of the minimum, and
r4f's sign-off drc had found two markers of M6.W.3 on a 384 nm piece of the
trunk at (30.77, 137.36) to (31.15, 137.36). The spacing stays at 0.064 um. The
rule read back from the base route's final database is width 96 and spacing 64
(database units of 1 nm) on M6 and M7. The RTL is the frozen one (commit
da615a9), as in every run since ``pass-1``.

It is the first single uninterrupted ``make signoff`` through every ECO round:
the repair with its full reroute, the trim round and the hold round at the fast
corner (``make eco-ff``), which this time found nothing to do.

Stages
------

Times are the flow logs' elapsed times, or the differences of the log files'
times where a step has no elapsed line.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow logs)
   * - Synthesis to detailed placement
     - 9 min 42 s
     - as r4
   * - Clock trees, repair
     - 4 min 39 s
     - 1,939 hold buffers (1,753 endpoints), as r4
   * - Global route, repair
     - 23 min 45 s
     - no overflow, 28.38% of the tracks (M6 17.28%, M7 9.19%); 400 more
       hold buffers (396 endpoints); 976,831 um of global route
   * - Detailed route
     - 50 min 26 s (the router's own 47 min 24 s)
     - 24,160, 2,631, 1,722, 43, 9, 7, 6, 6, 0 violations by iteration:
       clean; peak 37.6 GB resident at 12 threads (``/usr/bin/time``)
   * - Fill, final report, GDS
     - about 4 min
     - base route extracted: core_clk 55.1 ps of skew and 307.0 ps of
       insertion at SS, 52.0 and 229.9 ps at FF (scripts/clock_report.tcl on
       the base result, run after the fact at 2 threads)
   * - ECO, repair (flow/eco.tcl)
     - about 2 min
     - before repair setup -55.16 ps, hold -16.95 ps; 58 threshold voltage
       swaps and 1 upsize took setup to +18.70 ps; 28 hold swaps, then 7 hold
       buffers at 7 endpoints, took hold to +5.22 ps; ``repair_design``
       inserted 2 buffers; 9 cells added, 20 nets rerouted
   * - ECO, full route
     - about 46 min (the router's own 43 min 8 s)
     - every signal wire routed again from the guides: 24,205, 2,757, 1,664,
       31, 4, 2, 2, 0 violations by iteration: **clean**; peak 37.0 GB
   * - ECO, antennas, fill, report, GDS
     - about 5 min
     - 0 antenna violations
   * - Trim round
     - about 9 min (with a second report and GDS)
     - after the reroute setup +11.14 ps, hold +3.27 ps in the ECO's
       session; 22 swaps took setup to +22.03 ps, 8 hold swaps took hold to
       +5.09 ps; 30 swaps applied without routing, no footprint change to undo
   * - Hold round at the fast corner alone (``make eco-ff``)
     - about 1 min
     - ``scan_in hold budget: -24.8``; worst hold +2.33 ps, above the 1 ps
       floor: no buffer, nothing to route, the trim round's result stands
   * - Own checks, picture
     - about 4 min
     - four-state, scan shift (16 chains), reports and power sources pass
   * - ``signoff run``, 8 jobs
     - about 19 min
     - SIGNOFF OPEN: 26 passed, goals open on the die area row (below)
   * - ``make handoff``
     - 7 min 37 s
     - every view built and read back

Own checks (build/reports)
--------------------------

- Clock report, extracted, on the release database: core_clk skew **57.0 ps
  at SS** and 51.4 ps at FF, insertion **308.8 ps at SS** and 229.1 ps at FF
  (limits 80 and 350 ps); every one of the twelve trees passes at both corners
  (24 items each). The latest core_clk sink at SS is the clock pin of
  ``u_vl_buffer.g_lane[1].u_ram.u_macro``.
- Gray pointers: 44 buses pass at SS and at FF; at most 20.1 ps of spread and
  145.8 ps of delay at SS (limits 120 and 700), 12.0 and 74.6 ps at FF.
- SLVT share 11.70% of 74,864 cells (limit 28%); outline 2 items pass.
- Four-state reset simulation and scan shift through all 16 chains of the
  final netlist pass.

Sign-off
--------

Sign-off of r5 (build/signoff/full/report.json)::

    SIGNOFF OPEN courser_spa (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1033 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64, fakeregfile_64x64
           note: the deck ran on 96 of the die's 480 windows; --seed draws others
           note: 73456 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1133 s
           note: survivor 23 (all): rtl/rf_64x64.sv:12: u_model_bridge.u_req_fifo.g_half[0].u_rf.re stuck at 1 at pin ren_in of u_model_bridge.u_req_fifo.g_half[0].u_rf.u_macro
           note: survivor 102 (control): rtl/fifo_reset_bridge.sv:55: g_lane[3].u_lane_rx.u_buffer.u_bridge.a_cleared stuck at 1 in 'a_request && a_cleared', in the logic of g_lane[3].u_lane_rx.u_buffer.u_bridge.a_request
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2/max: 47516 (at most 47516) [open: the locked die area bound of 47,515.6 um2 is the outline fixed at RTL freeze rounded to one decimal; ...]

Every check but goals passed: placement, size, structure, grid, design,
crossings, parasitics, electrical, slack, corners, equiv, lvs, coverage, rtl,
bench, routing, power, constrained, clocks, exceptions, sdc, gatesim, macros,
ir, drc and mutants. The one open item is the die area goal's pending row
(signoff/pending): the frozen outline, 198.18 x 239.76 um, measures 47,515.6368
um2 against a locked bound of 47,515.6 um2; the outline is not changed.

- Slack: 39 of 39 items. Func setup **+22.9**, +156.0 and +212.7 ps at SS, TT
  and FF; hold +17.1, +14.2 and **+2.3** ps. Shift setup +4,180.4, +4,289.5
  and +4,352.5 ps; hold +26.2, +14.2 and +5.3 ps.
- ``make flow-timing`` on r5's final database (run ``flow-timing-r5``, six
  sessions of one mode and corner each) read every one of these twelve figures
  to the 0.1 ps printed.
- Clock slew worst 47.7 ps (limit 60).
- drc: no marker on the 96 windows of the default draw, nor on four more
  draws (below).
- Bench 26 of 26 items, coverage 99.81% of lines and 99.07% of branches,
  mutants 29 of 30 and 19 of 20 in control, gatesim 24 of 24 items.
- 74,864 placed standard cells, cell area 12,153.1 um2, utilization 55.5%;
  wire 795,492 um, 870,120 vias; router violations 0; 68,755 cells
  synthesized.
- Power 105.2 mW (66.6 mW macros, 18.1 mW clock, 2.0 mW leakage); static drop
  2.18% (15.3 mV) of VDD.
- The sign-off figures are in runs/signoff.csv (``--record``), copied from
  r5's clone.

Hold of +2.3 ps at FF in func mode is thinner than r4f's +5.2 ps. The hold
round at the fast corner buffers only under its 1 ps floor, so it left this
endpoint; sign-off's hold limit is 0 ps, and the flow read the same figure.

Checks run after the release run on its database
------------------------------------------------

These ran on r5's clone and results after ``make handoff`` had ended, one
after another or side by side at 2 threads a session:

- ``flow-timing-r5``: ``make flow-timing REPORTS_DIR=build/reports_ft``, the
  six sessions equal to sign-off (above).
- ``cell-breakdown-r5``: ``make cell-breakdown``: 82,321 placed instances,
  74,864 standard cells without taps.
- ``hold-buffers-r5``: ``make hold-buffers``: 2,346 hold buffers (227.5 um2),
  1,939 from the clock tree stage, 400 from global route and 7 from the ECO;
  by class 611 on scan shift hops, 989 functional and 746 on macro inputs; by
  corner, 781 would fail at SS and FF, 974 at FF only and 3 at SS only.
- ``drc-seed2-r5`` to ``drc-seed5-r5``: ``signoff run --only drc --seed N``
  for N from 2 to 5, four more draws of 96 windows, every one clean. Draws
  may overlap, so not every one of the 480 windows has been checked.
- ``integration-tables-r5`` and ``handoff-flat-r5``: the integration notes'
  tables, and the hand-off models against flat timing (up to 27.3 ps more
  setup slack and 19.4 ps more hold slack than derated flat timing at SS).
  See *Courser-SPA runs*.
