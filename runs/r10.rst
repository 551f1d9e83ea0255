Layout runs r10 to r12 of the repaired RTL
==========================================

Runs r10, r11 and r12 are ``make signoff SIGNOFF_FLAGS=--record`` beside a copy
of the locked limits, each resuming the flow at its repair stage (``make eco``)
from run r9's routed base database. Synthesis, floorplan and placement of that
database are run r8's (commit 9ec7bf8), and the clock trees, global and
detailed route are run r9's (commit 7f26d6b), see *Layout runs r8 and r9*.
Between 9ec7bf8 and the commits below, the flow's inputs up to the base route
differ only in flow/cts_post.tcl, which r9 ran; the later commits change the
repair stage and the records. make found the base stages up to date in each
run and ran only the GDS merge of the base variant again (15 to 26 s).

Run r10
-------

Run ``r10`` is ``make signoff SIGNOFF_FLAGS=--record`` of commit e20138f in
r8's clone, started at 00:25:18 UTC on 2026-12-25. It repeated r9's repair
figures exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow logs)
   * - ECO, repair (flow/eco.tcl)
     - about 3 min
     - before: setup -13.2 ps, hold -21.8 ps; 3 slew violations, 3 buffers;
       11 threshold voltage swaps for setup, 40 for hold, 10 hold buffers;
       after: +9.1 ps and +5.0 ps; 13 cells added, 26 nets rerouted
   * - ECO, full route
     - 1 h 3 min (the router's own 56 min 51 s)
     - 24,194, 2,813, 1,819, 91, 4, 4, 0 violations by iteration: clean;
       peak 34.3 GB at 12 threads
   * - ECO, antennas, fill, report, GDS
     - about 8 min
     -
   * - Trim round
     - about 10 min (with a second report and GDS)
     - extracted, before: setup +1.99 ps, hold +4.12 ps; 6 setup swaps and 3
       hold swaps; after: +8.46 ps and +5.06 ps
   * - Hold round at the fast corner alone
     - about 3 min
     - worst hold above the 1 ps floor: nothing to do
   * - Own checks, picture
     - about 11 min
     - four-state, scan shift, reports and power sources pass
   * - ``signoff run --record``, 8 jobs
     - 56 min (02:03 to 02:59)
     - **SIGNOFF FAIL**: 27 passed; failed electrical and clocks

Own checks on r10's database (build/reports): core_clk skew 57.1 ps at SS and
55.3 ps at FF, insertion 322.2 ps at SS and 238.8 ps at FF (limits 80 and 350
ps), every tree passes at both corners; 44 Gray pointer buses pass, at most
41.6 ps of spread and 155.1 ps of delay at SS, 26.3 and 84.8 ps at FF (limits
120 and 700); SLVT share 11.71% of 74,063 cells; utilization 52.84% and aspect
1.212; feed points equal signoff/power_sources.toml; four-state and scan shift
(16 chains, disturbed in each of 2,032 shift cycles) pass.

Sign-off of r10::

    SIGNOFF FAIL courser_spa (not signed off): 27 passed; failed: clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, record

- electrical, 1 of 13 items: at SS and TT in both modes,
  ``u_trace_pipe.trace_out[146]`` D pin at 588.0 ps of slew (limit 320) and its
  driver ``wire18459`` at 25.09 fF (limit 23.04 fF); at FF six AND3 inputs on
  one net of 73 loads at 320.1 to 321.1 ps.
- clocks, 41 of 43 items: clock slew at TT in both modes 73.3 ps (limit 60) at
  ``u_tx_fifo.g_entry[3].word[8]``, 1 of 15,777 clock pins. Sign-off judges
  clock slew at TT only.
- Every other check passed: lock, placement, size, structure, design, grid,
  crossings, equiv, lvs, rtl, parasitics, slack 39 of 39, corners, bench 26 of
  26, power, coverage, macros, ir, routing, gatesim 24 of 24, exceptions,
  constrained, sdc, drc (96 windows), mutants, goals and faults 7 of 7. Func
  setup +21.5, +158.6 and +212.9 ps at SS, TT and FF; hold +11.1, +12.1 and
  +5.1 ps; shift hold +27.7, +14.5 and +5.1 ps.

Causes, read on r10's final database:

- ``wire18459`` is an HB1xp67 that the repair stage's slew repair inserted on
  the base route's extraction (its 3 buffers) as a repeater on a net from
  ``place13497`` to the trace register, 127 um of wire after the full reroute.
  The stage allowed the HB cells, which are delay cells for hold repair, for
  its whole session, and repaired slew and capacitance without a margin,
  though the full reroute lays every net out again. The FF slew misses are on
  ``net12604`` (a BUFx10 driving 73 loads), just over the limit after the
  reroute.
- The tree builder clustered register clock pins of one transmit FIFO entry
  clock over up to 127 um: the leaf buffer of ``g_entry[3]`` drives a register
  69.6 um away (Manhattan distance), and the resistance of that wire gives its
  clock pin 77.6 ps of slew at SS in the flow's extracted timing. Three such
  leaf nets have a register clock pin more than 60 um from the leaf buffer;
  the other two passed at 65.8 and 62.2 um.

Repairs:

- Commit 53ffedc: the repair stage's slew and capacitance repair keeps the HB
  cells out and repairs with 20% margins (``ECO_SLEW_MARGIN``,
  ``ECO_CAP_MARGIN``); hold repair and the later rounds may use the HB cells
  as before.
- Commit c6848e0: every register clock pin more than 60 um from its leaf
  buffer (``ECO_CLOCK_LEAF_REACH``) is moved onto a BUFx12f clock buffer placed
  halfway between the leaf buffer and those pins (flow/eco_clock_leaves.tcl).
  In scratch sessions on r10's final database with placement parasitics, the
  register of ``g_entry[3]`` went from 47.5 to 16.5 ps of clock slew at SS and
  its clock arrived 16.1 ps later; a buffer three quarters of the way took 18.8
  ps, a BUFx6f halfway 16.5 ps and a BUFx24 three quarters of the way 27.5 ps.
  Placement parasitics read this pin's slew well under the extracted 77.6 ps,
  so the figures compare the variants only.

A hand-off build from r10's database (``make handoff`` of e20138f with
HANDOFF_RESULTS set, 2 jobs) was stopped once r10 failed, after 27 steps, all
passed.

Run r11
-------

Run ``r11`` is ``make signoff SIGNOFF_FLAGS=--record`` of commit 53ffedc in a
clone of its own with r8's build folder copied in (its files' times kept, the
checkout's set earlier, so that make judged the stages by their inputs'
content as r8's clone did), started at 02:31. Its repair found 63 slew
violations with the margins and inserted 60 buffers in 55 nets and resized 8
instances; 9 threshold voltage swaps for setup, 44 for hold and 13 hold buffers
took it to +9.1 ps and +5.0 ps (73 cells added, 156 nets rerouted). It was
stopped in its full route at 03:14, since the clock slew of r10 would have
failed it too, and run r12 began with both repairs.

Run r12
-------

Run ``r12`` is ``make signoff SIGNOFF_FLAGS=--record`` of commit c6848e0 in r11's
clone (pulled, the checkout's times set earlier again, r11's repair stage and
reports deleted), started at 03:15:37. It is release 1.3.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow logs)
   * - ECO, repair (flow/eco.tcl)
     - about 4 min
     - before: setup -13.2 ps, hold -21.8 ps; 3 clock leaf repeaters
       (``u_tx_lanes.flit_stage[74]``, ``u_tx_fifo.g_entry[1].word[33]``,
       ``u_tx_fifo.g_entry[3].word[8]``); 63 slew violations with the margins,
       60 buffers in 55 nets, 8 instances resized; 9 threshold voltage swaps
       for setup, 44 for hold, 13 hold buffers; after: +9.1 ps and +5.0 ps; 76
       cells added, 162 nets rerouted
   * - ECO, full route
     - 1 h 10 min (the router's own 1 h 3 min 44 s), beside run ci-28
     - 24,547, 2,958, 1,820, 109, 9, 1, 1, 0 violations by iteration: clean;
       peak 34.1 GB at 12 threads
   * - ECO, antennas, fill, report, GDS
     - about 9 min
     -
   * - Trim round
     - about 10 min (with a second report and GDS)
     - extracted, before: setup +8.76 ps, hold -6.30 ps; 1 setup swap and 6
       hold swaps; after: +8.76 ps and +4.64 ps
   * - Hold round at the fast corner alone
     - about 2 min
     - worst hold +5.52 ps, above the 1 ps floor: nothing to do
   * - Own checks, picture
     - about 12 min
     - four-state, scan shift, reports and power sources pass
   * - ``signoff run --record``, 8 jobs
     - about 47 min (05:05 to 05:52), beside ``make handoff``
     - **SIGNOFF PASS**, 29 passed, ``lock`` judged

Own checks on r12's database (build/reports):

- Clock report, extracted: core_clk skew **66.5 ps at SS** and 57.5 ps at FF,
  insertion **331.8 ps at SS** and 241.2 ps at FF (limits 80 and 350 ps); its
  latest sink is ``u_tx_fifo.g_entry[3].word[8]`` behind its clock repeater
  (322.2 ps in r10). tx_clk skew 31.5 ps and insertion 172.5 ps at SS, its
  latest sink ``u_tx_lanes.flit_stage[74]`` behind its repeater (157.5 ps
  in r10). Every one of the twelve trees passes at both corners.
- Gray pointers: 44 buses pass at SS and at FF; at most 41.3 ps of spread and
  155.0 ps of delay at SS (limits 120 and 700), 25.6 and 84.6 ps at FF.
- SLVT share 11.72% of 74,126 cells (limit 28%); utilization 52.84% and aspect
  1.212; the feed points (120 VDD, 96 VSS) equal signoff/power_sources.toml.
- Four-state reset simulation: 3,129 output samples after reset, none unknown.
  The scan shift check passes through all 16 chains (984 flip-flops in chains
  0 to 13, 983 in 14 and 15) with random values forced in each of 2,032 shift
  cycles on the 15,742 scan flip-flops' D inputs, the 24 reset synchronizer
  outputs and the 13 memories' read data (1,856 bits).

Sign-off of r12 (build/signoff/full/report.json)::

    SIGNOFF PASS courser_spa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed: lock, placement, size, structure, design, grid, crossings,
equiv, lvs, coverage, rtl, parasitics, electrical (13 of 13), slack (39 of 39),
corners, bench (26 of 26), macros, power, gatesim (24 of 24), ir, clocks (43 of
43), exceptions, constrained, sdc, routing, drc, mutants, goals and faults (7 of
7). ``make signoff`` ended with every own check passed. runs/signoff.csv is the
file that ``--record`` wrote in r12's clone.

- Slack: func setup **+20.3**, +153.7 and +212.4 ps at SS, TT and FF; hold
  +10.7, +11.9 and **+5.5** ps. Shift setup +4,286.2, +4,371.9 and +4,421.8 ps;
  hold +27.4, +14.3 and +5.6 ps.
- Clock slew 49.9 ps at worst (limit 60; r10 73.3 ps); slew and capacitance
  pass at every corner in both modes.
- Bench 26 of 26 items, coverage 99.53% of lines and 98.23% of branches,
  mutants 29 of 30 and 19 of 20 in control (the two survivors the plan
  discusses), gatesim 24 of 24, faults 7 of 7.
- 74,126 placed standard cells, cell area 11,998.7 um2, utilization 55.17%;
  wire 775,363 um, 836,746 vias; router violations 0; 68,910 cells
  synthesized. Power 104.6 mW (66.6 mW macros, 18.1 mW clock, 2.0 mW
  leakage); static drop 1.19% (8.32 mV) of VDD at a ``core_clk`` leaf buffer
  at (53.1, 206.0) um and 1.38% (9.66 mV) of VSS at an ``rx_clk[1]`` buffer
  at (5.6, 34.6) um.
- drc ran on the default draw of 96 of the die's 480 windows, clean beyond the
  17 rules that stock blocks break too; no other draw was run on r12.
- The rtl check notes that 174 of 50,255 compare points rest on 20,000 random
  cycles, not a proof.

Not run on r12: ``signoff run --release``, further drc draws, ``make
signoff-own-check-bad`` on the built block (it runs in CI on an unbuilt
checkout), and a rebuild from an empty build folder.

The hand-off views of release 1.3 are runs handoff-r12 and handoff-flat-r12
(see *Hand-off views*).
