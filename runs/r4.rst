Runs r4 and r4f
===============

Run ``r4`` is one ``make signoff SIGNOFF_FLAGS=--record; make handoff`` on a
clean clone of commit fde2b32 with an empty build/ (a link to a fresh folder),
with the flow's pinned 8 threads up to global routing and 12 from detailed
routing on. It started at 03:23:22 UTC. Its flow differs from run r1's (commit
f618efd) in four things: clock nets that drive other clock buffers or gates are
routed on M6 and M7, the core_clk trunk's two long nets have double width and
spacing on M6 and M7 (commit 671d8a6), the ECO goes straight to a full reroute
(commit 3fe90c2), and a trim round follows the ECO (commit fde2b32, *Trim round
after the ECO's reroute*). Its sign-off run was stopped by hand once the slack
check had failed (below), and ``make handoff`` was not reached. Run ``r4f``
then carried the block on from r4's results.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow logs)
   * - Synthesis to detailed placement
     - about 10 min 30 s
     - as r1
   * - Clock trees, repair
     - 5 min 38 s
     - 1,939 hold buffers (1,753 endpoints) at the 8 ps margin, as r1; the
       latest register at 330.4 ps, 102 leaves delayed in the second balance
       pass; ``scan_in hold budget: -35.6``
   * - Global route, repair
     - 25 min 9 s (beside CI run ``ci-18`` for its first minutes)
     - no overflow, 28.09% of the tracks (M6 17.55%, M7 9.60%); 318 more hold
       buffers
   * - Detailed route
     - 59 min 47 s
     - 24,354, 2,635, 1,626, 69, 12, 10, 10, 0 violations by iteration; peak
       37.4 GB at 12 threads
   * - Fill, final report, GDS
     - about 5 min
     - base route extracted: core_clk 57.6 ps skew and 311.4 ps insertion at
       SS, 48.1 and 227.3 ps at FF (``make clock-report`` on the base result),
       as run route-trunk-rule-1
   * - ECO, repair (flow/eco.tcl)
     - 2 min 9 s
     - before repair setup -42.40 ps, hold -6.27 ps; 74 threshold voltage
       swaps took setup to +20.01 ps; 35 hold swaps left +1.30 ps (3
       endpoints under 5 ps, above the 1 ps floor, so no hold buffer);
       ``repair_design`` inserted 2 buffers, so 4 nets were rerouted
   * - ECO, full route
     - 56 min 41 s
     - every signal wire routed again from the guides: 24,089, 2,650, 1,785,
       63, 2, 0 violations by iteration: **clean**
   * - ECO, antennas, fill, report, GDS
     - about 5 min
     - 0 antenna violations, no diodes
   * - Trim round
     - about 9 min (with a second report and GDS)
     - after the reroute setup +6.87 ps, hold +0.88 ps in the ECO's session;
       3 swaps to SLVT took setup to +21.16 ps, 5 hold swaps left +0.88 ps (no
       slower twin on the rest); 8 swaps applied without routing
   * - Own checks, picture
     - about 4 min
     - four-state, scan shift (16 chains), reports and power sources pass
   * - ``signoff run``, 8 jobs
     - stopped by hand about 11 min in
     - slack failed (below); size, placement, structure, grid, design,
       crossings, equiv, parasitics, electrical, corners, bench and lvs had
       passed

Own checks (build/reports)
--------------------------

Clock report, extracted, on the release database: core_clk skew **55.9 ps at
SS** and 49.2 ps at FF, insertion **309.5 ps at SS** and 228.2 ps at FF (limits
80 and 350 ps); every one of the twelve trees passes at both corners (24 items
each). r1 read 90.6 and 362.2 ps at SS. The ECO's full reroute moved core_clk by
under 2 ps from the base route.

Sign-off slack
--------------

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 237 s
           fail hold/func/FF: -0.003772 ns (at least 0), model_rsp_data[112] to u_model_bridge.u_rsp_fifo.g_half[1].u_rf.u_macro/wdata_in[48]; 2 of 33354 endpoints miss, by 0.004465 ns in all

``make flow-timing`` on r4's final database (func, one corner a session) read
the same -3.8 ps at FF, and setup +21.2, +157.4 and +212.2 ps at SS, TT and FF;
hold +16.6 and +14.0 ps at SS and TT.

Cause. The ECO and the trim round had read +1.30 and +0.88 ps on the same
endpoint. They load the database with the SDC that the flow writes beside it,
and that file keeps the reference registers that ``at_mean_arrival`` chose when
it was written, before routing: the model inputs' budgets count from
``u_model_bridge.u_rsp_fifo.wr_gray[2]$_SDFFE_PP0P_/CLK`` (108.1 ps at FF),
where sign-off, choosing on the extracted tree at FF alone, counts from
``u_model_rst.stage[0]$_DFF_PN0_/CLK`` (103.5 ps). The input's minimum delay
therefore started 4.6 ps later in the ECO. A session with the fast corner alone
but the written SDC still read +0.88 ps; with the constraints read again after
the parasitics it read -3.77 ps, as sign-off.

Fix (commit f53ace5, ``make eco-ff``, the last step of ``make eco``): a hold
round on the ECO's result in a session with the fast corner alone
(``CORNERS=BC``), whose constraints are read after the extracted parasitics
(``ECO_FRESH_SDC``), and which adds hold buffers only (``ECO_HOLD_ONLY``) where
the worst hold is under the 1 ps floor, to the 5 ps margin. On r4's result it
found 8 endpoints under the margin and inserted 8 hold buffers (a trial session
on a copy, 06:37 UTC). Those need a full reroute, after which the trim round
runs again.

Run r4f: the hold round at the fast corner on r4's results
-----------------------------------------------------------

Run ``r4f`` is, on a clean clone of commit f53ace5 whose build/ held a copy of
r4's flow results (r4's sign-off and hand-off folders left out)::

    make eco-ff; make own-checks; make picture
    signoff run signoff/courser_spa.toml -j 8 --out build/signoff/full --record
    make handoff

It started at 06:37:54 UTC. Commit f53ace5's ``make signoff`` runs these steps
after r4's (``make eco`` ends with ``make eco-trim`` and ``make eco-ff``), and
its flow up to r4's trim round is r4's: the new ECO options are off there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow logs)
   * - Hold round, fast corner alone (flow/eco.tcl, ``ECO_HOLD_ONLY``,
       ``ECO_FRESH_SDC``)
     - about 1 min 20 s
     - ``scan_in hold budget: -25.3``; worst hold -3.77 ps before repair, as
       sign-off; 8 endpoints under the 5 ps margin, 8 hold buffers; worst hold
       +5.73 ps after; 16 nets rerouted
   * - Full route
     - 58 min 52 s
     - 24,214, 2,699, 1,762, 71, 9, 7, 7, 0 violations by iteration:
       **clean**; peak 36.3 GB at 12 threads
   * - Antennas, fill, report, GDS
     - about 5 min
     - 0 antenna violations
   * - Trim round
     - about 7 min (with a second report and GDS)
     - after the reroute setup +11.84 ps, hold +4.67 ps in the ECO's session;
       3 swaps to SLVT took setup to +20.30 ps, 3 hold swaps took hold to
       +5.15 ps; 6 swaps applied without routing
   * - Own checks, picture
     - about 4 min
     - four-state, scan shift (16 chains), reports (clock, Gray pointers,
       SLVT share 11.61% of 74,560 cells, outline) and power sources pass
   * - ``signoff run``, 8 jobs
     - about 24 min
     - SIGNOFF FAIL: drc (below); goals open on the die area row
   * - ``make handoff``
     - about 9 min
     - every view built and read back

Own checks of r4f (build/reports): core_clk skew **58.3 ps at SS** and 49.5
ps at FF, insertion **312.0 ps at SS** and 228.7 ps at FF; every one of the
twelve trees passes at both corners. Gray pointers: 44 buses pass at SS and
FF, at most 21.3 ps of spread and 143.6 ps of delay.

Sign-off of r4f (build/signoff/full/report.json)::

    SIGNOFF FAIL courser_spa (not signed off): 25 passed; failed: drc; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1188 s
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (30.77, 137.36) in courser_spa, (31.15, 137.36) in courser_spa; stock blocks have none
           note: the deck ran on 96 of the die's 480 windows; --seed draws others

The deck flags M6 shapes of 64, 128, ... 640 nm in width: the core_clk trunk's
rule (commit 671d8a6) gives its two nets 0.064 um on M6 and M7, twice the
minimum of 0.032 um. Route-trunk-rule-1 and r4 were not judged by drc, so this
is the first sight of it; the other 384 windows were not checked, so more such
markers may stand there. The fix, an odd multiple such as 0.096 um or another
allowed width for the trunk on M6 and M7, has not been run.

- Slack: 39 of 39 items. Func setup +20.3, +157.2 and +214.1 ps at SS, TT and
  FF; hold +16.6, +13.9 and +5.2 ps. Shift setup +4,252.0, +4,334.2 and
  +4,386.5 ps; hold +27.4, +13.9 and +5.2 ps.
- ``make flow-timing`` on r4f's final database read every one of these twelve
  figures to the 0.1 ps printed.
- Clock slew worst 44.8 ps; clocks, electrical, routing, lvs, power, ir,
  gatesim, bench (26 items), coverage (99.81% of lines, 99.07% of branches) and
  mutants (29 of 30, 19 of 20 in control) pass.
- 74,560 placed standard cells, cell area 12,106.7 um2, utilization 55.4%;
  wire 787,297 um, 864,293 vias; router violations 0.
- Power 105.0 mW (66.6 macros, 18.1 clock); static drop 2.18% (15.3 mV).
- Hold buffers by the flow logs: 1,939 at the clock tree stage, 318 at global
  route, none in r4's ECO and 8 in r4f's hold round; ``make hold-buffers`` and
  ``make cell-breakdown`` were not run on r4f.

r4f is therefore not a release: release 1.0 (run r1) stays the release, and its
views are the ones for integration. The run's sign-off figures were written to
runs/signoff.csv in r4f's clone and were not committed, since that file holds
release 1.0's figures.
