Full pass full-4
================

Run ``full-4`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 6322f86 (RTL of commit da615a9), with 8 threads up to global routing and
12 from detailed routing on. Its ECO stage stopped in detailed routing with
DRT-1231 (a pin without an access point, u_tx_fifo.g_entry[0].word[191] SE, 10
min into the first iteration). The clone was moved to commit 141b7ea, which
starts the ECO's routing again with the wires of the named cells' nets and their
1 um neighbours' destroyed, and ``make signoff`` was started again; it went on
from the ECO stage. It is therefore not one uninterrupted ``make signoff`` of one
commit. ``make handoff``, ``make gray-table GRAY_RUN=full-4``, ``make
cell-breakdown`` and ``make hold-buffers`` then ran on the same clone.

Stages (flow logs)
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 1 min 43 s
     - 68,755 cells
   * - Floorplan, global and detailed placement
     - about 8 min 30 s
     - 3_3_place_gp.odb checksum 37ce5e20...
   * - Clock trees, repair
     - 6 min 11 s
     - 1,939 hold buffers (1,753 endpoints) at the 8 ps margin
   * - Global route, repair
     - 11 min 48 s
     - 316 more hold buffers; 27.31% of derated tracks, no overflow
   * - Detailed route
     - 47 min 59 s
     - 24,609, 2,634, 1,597, 37, 8, 8, 0 violations by iteration; peak 37.3
       GB at 12 threads
   * - Fill, final report, GDS
     - about 4 min
     -
   * - ECO, repair
     - about 4 min
     - flow timing before repair: setup -40.45 ps, hold -17.99 ps; after
       threshold voltage swaps setup +20.27 ps; 202 hold swaps left hold at
       -10.35 ps on 44 endpoints; 43 hold buffers (flow: hold +5.01, setup
       +19.18 ps); 45 cells added, 1,160 nets to route again
   * - ECO, detailed route
     - three attempts; the last 32 min 41 s
     - attempt 1 stopped on DRT-1231 (81 nets cleared), attempt 2 on three
       pins (234 nets cleared); attempt 3 ran to its last iteration with
       **3,457 violations left** (6,729, 8,266, 4,245, 4,159, 3,458, then
       3,457 for 60 iterations); peak 39.2 GB. The ECO script checks that
       every net is routed but not the violation count, so the stage went on
   * - Own checks
     - 
     - four-state, scan shift (16 chains), power sources pass; reports fail
       on the core_clk tree (below)
   * - ``signoff run``, 8 jobs
     - about 21 min
     - SIGNOFF FAIL: slack (hold shift FF), clocks (a pending row for TT
       clock slew that now passes), goals open (die area)

Sign-off figures (build/signoff/full/report.json)
-------------------------------------------------

- Setup, func: +8.9 ps SS, +143.5 TT, +201.6 FF. Shift: +4,275.0, +4,359.6,
  +4,408.0 ps.
- Hold, func: +15.6 ps SS, +12.3 TT, +0.8 FF. Shift: +23.3, +10.5 and
  **-4.8 ps at FF** on one of 15,756 endpoints (scan_in[15] to
  u_tx_fifo.g_entry[8].word[48] SI).
- Clock slew worst 46.9 ps; the 61.4 ps TT miss of full-2 is gone.
- 74,283 placed standard cells (81,232 in full-2), 2,298 hold buffers
  (1,939 + 316 + 43; 9,535 in full-2), cell area 12,032.7 um2, utilization
  55.2%.
- Wire 769,469 um, 836,541 vias; sign-off drc passed on 96 of 480 windows
  and its routing check passed, while the router itself ended the ECO with
  3,457 violations: the database is not DRC clean by the router's count.
- Power 104.8 mW (66.6 macros, 18.2 clock); static drop 2.20% (15.4 mV).
- Own clock report, extracted: core_clk skew 90.7 ps SS, 80.2 ps FF (limit
  80), insertion 362.4 ps SS (limit 350), 274.0 FF; latest sink the clock pin
  of u_vl_buffer.g_lane[1].u_ram. Every other tree passes.
- Gray pointers: all 44 buses pass, at most 20.5 ps of spread and 145.1 ps of
  delay (*Pointer crossings of run full-4*).

A later ``signoff run --only slack,clocks,goals`` on the same database with the
updated pending list gave slack OPEN (the hold row) and clocks PASS; its goals
check errored since that partial run measures no die area.

What it showed
--------------

- The new tree and the 8 ps margin cut hold buffers from 9,535 to 2,298 and
  placed cells from 81,232 to 74,283, and setup at SS passes extracted.
- The ECO's detailed routing on this block does not converge: 3,457
  violations stood for 60 iterations. The ECO stage now stops on the router's
  violation count (its check read 3,457 from this run's report and failed), and its hold repair needs fewer cells or a different
  route (for example only the changed nets, without the 1 um halo).
- The core_clk tree misses after routing, by the SRAM clock pins.
