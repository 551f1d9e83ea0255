Release run r1
==============

Run ``r1`` is the run of release 1.0: on a clean clone of commit f618efd with
an empty build/ (a link to a fresh folder), one command::

    make signoff SIGNOFF_FLAGS=--record; make handoff

with the flow's pinned 8 threads up to global routing and 12 from detailed
routing on. It started at 17:16:52 and ended at 20:22:39 UTC, 3 h 6 min in all,
and was not interrupted or resumed. ``make signoff`` exited with status 2 on the
verdict below; ``make handoff`` built and read back every view.

Commit f618efd differs from commit 12f1bed of run full-4's flow in two things:
the ECO's detailed routes run in sessions of their own (see *ECO routing in
sessions of their own*), and the flow's minimum input delay of scan_in counts
from the mean clock arrival over all twelve trees, as shift mode does (the flow
printed ``scan_in hold budget: -35.6`` at the clock tree stage). The release
commit differs from f618efd only in documents, the pending file, and the make
targets eco-route-trial and clock-growth and the diagnosis output of
scripts/clock_report.tcl, none of which ``make signoff`` or ``make handoff``
reads in a way that changes a figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow logs)
   * - Synthesis to detailed placement
     - about 9 min
     - as full-4
   * - Clock trees, repair
     - 5 min 37 s
     - 1,939 hold buffers (1,753 endpoints) at the 8 ps margin, as full-4
   * - Global route, repair
     - 10 min 47 s
     - 316 more hold buffers
   * - Detailed route
     - 51 min 17 s
     - 24,609, 2,634, 1,597, 37, 8, 8, 0 violations by iteration (as
       full-4); peak 37.4 GB at 12 threads
   * - Fill, final report, GDS
     - about 4 min
     -
   * - ECO, repair (flow/eco.tcl)
     - about 2 min
     - flow timing before repair: setup -40.45 ps, hold -17.99 ps; after
       threshold voltage swaps setup +20.27 ps; 202 hold swaps left -10.35 ps
       on 45 endpoints; 44 hold buffers and 2 repair buffers; flow timing after
       repair setup +19.18 ps, hold +5.01 ps; 92 nets touched, 777 nets without
       wires
   * - ECO, incremental route
     - 14 min 33 s
     - stopped by DRT-1231 on u_tx_fifo.g_entry[0].word[191] SE during pin
       access, as in full-4, before its first iteration
   * - ECO, full route
     - 49 min 24 s (2,964 s)
     - every signal wire destroyed (75,658 nets), routed from the guides:
       24,611, 2,603, 1,662, 31, 2, 2, 0 violations by iteration: **clean**
   * - ECO, antennas, fill, report, GDS
     - about 5 min
     - 0 antenna violations, no diodes
   * - Own checks, picture
     - about 5 min
     - four-state, scan shift (16 chains) and power sources pass; reports
       fail on the core_clk tree (below)
   * - ``signoff run``, 8 jobs
     - about 20 min
     - SIGNOFF FAIL: slack (a stale pending row only), goals open
   * - ``make handoff``
     - 8 min 48 s
     - every view built and read back

Sign-off (build/signoff/full/report.json)
-----------------------------------------

Verdict: ``SIGNOFF FAIL courser_spa (not signed off): 25 passed; failed:
slack; open: goals``. The one failing slack item was the pending row for shift
hold at FF, which no longer failed: ``nothing fails under the pending row
courser_spa:slack:hold/shift/FF: remove the row``. All 39 other slack items
passed. goals was open on the die area row. The row was then removed (commit
f6f66f5), and run ``r1-pending``, ``signoff run signoff/courser_spa.toml -j 8``
again on r1's build folder from a clean clone of that commit (24 min), read::

    SIGNOFF OPEN courser_spa (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with slack at 39 of 39 items and goals open on the die area row alone.

- Setup, func: +5.9 ps SS (u_vl_buffer.rd_vl_q[0] to
  u_tag_tracker.move_payload[31]), +143.5 TT, +201.4 FF. Shift: +4,275.2,
  +4,359.3, +4,407.7 ps.
- Hold, func: +16.1 ps SS, +11.2 TT, +0.4 FF (u_link_tx.header_flit[58] to
  u_link_tx.fifo_wr_data[58]). Shift: +22.2, +11.2 and +4.2 ps; the scan_in
  path that missed by 4.8 ps in full-4 now passes.
- The full reroute moved timing from the ECO's own figures: setup from +19.2
  to +5.9 ps at SS and hold from +5.0 to +0.4 ps at FF. The ECO repaired
  against full-4's wires, and the new route is a different one.
- Clock slew worst 46.1 ps (limit 60). Port skew and the clock tree items of
  sign-off's clocks check pass (43 items).
- 74,284 placed standard cells, cell area 12,032.8 um2, utilization 55.2%.
- Wire 769,425 um, 836,128 vias; router violations 0; sign-off drc clean on
  96 of 480 windows (72,561 markers in 17 rules that stock blocks break too,
  not judged); routing, lvs (metal and vias to the cells' pins) pass.
- Power 104.8 mW (66.6 macros, 18.2 clock); static drop VDD 2.20% (15.4 mV),
  VSS 1.86% (13.0 mV), both worst at clkbuf_5_15_0_core_clk_root_out.
- Figures recorded in runs/signoff.csv (14).

Own checks (build/reports)
--------------------------

- Clock report, extracted: core_clk skew **90.6 ps** at SS (limit 80) and
  79.9 ps at FF, insertion **362.2 ps** at SS (limit 350) and 273.8 ps at FF;
  the eleven other trees pass (at most 28.8 ps of skew, 197.0 ps of insertion).
  The cause is traced in *Where routing adds core_clk skew*; it stays in the
  pending file.
- Gray pointers: 44 buses pass at SS and FF, at most 20.9 ps of spread and
  145.4 ps of delay (runs/gray_pointers.rst, ``make gray-table GRAY_RUN=r1``).
- SLVT share 11.82% of 74,284 cells; outline 52.86% utilization at the
  floorplan; four-state reset simulation; scan shift through 16 chains; power
  source points equal to the committed ones.

Hand-off (build/handoff)
------------------------

GDS 111.5 MB (one top cell, 198.18 x 239.76 um, equal to the DEF die), database
155.5 MB, LEF 219 kB (1,434 pins: 614 on M5, 818 on M4; VDD and VSS 24 shapes
on M8 and 20 on M9; obstructions M1 to M7), Liberty at SS, TT and FF (1.15 MB
each, each written in a session of its own and read back against the
standalone func constraints), netlists with and without supplies, SPEF
132.6 MB, standalone SDC per mode (func core_clk arrivals 313.89 late and 269.7
ps early; shift scan_clk 278.79 and 240.59 ps), pin order, clock reports. Both
standalone SDC files on the netlist and SPEF gave every port slack within 10 ps
of the committed constraints at SS.

After the run
-------------

On r1's final database: ``make cell-breakdown`` (81,741 placed instances,
74,284 standard cells without taps), ``make -j2 hold-buffers`` (2,299 hold
buffers: 1,939 + 316 + 44), ``make scan-hops`` (762 buffers on scan hops, 754
of them between clock leaf nets), ``make gray-table GRAY_RUN=r1``, ``make
clock-growth`` and ``make flow-timing`` (func equal to sign-off to 0.1 ps; see
*Flow timing against sign-off on run full-2*, its section on r1).
