Full pass full-2
================

Run ``full-2`` is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of commit 525c4c0 (RTL of commit da615a9), from synthesis to GDS and the whole
``signoff run`` in both modes at SS, TT and FF. Nothing was resumed or run by
hand. The flow used 8 threads up to global routing and 12 from detailed routing
on. Against run full-1 its flow has: every scan side-domain segment ending off a
first synchronizer stage, a buffer at each scan_in port, repair margins of 40 ps
for setup and 18 ps for hold and a slew margin of 20%, repair of test_mode's
nets at placement, and M8 and M9 straps at a 10 um pitch over the whole core
with 120 VDD and 96 VSS feed points. Its first hour ran beside the CI dry runs
of 525c4c0 and 0b591b0 and the clock tree trials, and its global routing beside
them too, so its placement and routing stages took longer than full-1's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 4 min 56 s
     - the same netlist as full-1
   * - Floorplan, macros, taps, grid
     - 2 min 26 s
     - die 198.18 x 239.76 um, 52.86% at the floorplan
   * - Global placement with scan stitch
     - 16 min 7 s
     - 16 chains of 984 or 985 flops, 16 scan_in port buffers
   * - Placement repair and detailed placement
     - 4 min 41 s
     - 9 buffers on 4 test_mode nets
   * - Clock trees, repair
     - 9 min 48 s
     - 8,956 hold buffers at the 18 ps margin (2,620 at 10 ps in full-1);
       setup +40.4 ps after repair
   * - Global route, repair
     - 31 min 55 s
     - 27.61% of derated tracks, no overflow; setup +40.0 ps and hold
       +18.0 ps after repair, 581 more hold buffers
   * - Detailed route
     - 2 h 34 min 39 s
     - 0 violations after 7 iterations, 777,476 um of wire, 870,491 vias,
       peak 37.5 GB
   * - Fill, final report with extraction, GDS
     - 8 min 46 s
     -
   * - Own checks and picture
     - 12 min 52 s
     - see below
   * - ``signoff run``, 8 jobs
     - 40 min 25 s
     - SIGNOFF FAIL
   * - Whole run
     - 4 h 47 min 32 s
     - peak 37.5 GB

Detailed routing:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 0
     - 24,864
   * - 1
     - 2,619
   * - 2
     - 1,550
   * - 3
     - 36
   * - 4 and 5 (guide tiles)
     - 3
   * - 6 (stubborn tiles)
     - 0

Sign-off
--------

The verdict was SIGNOFF FAIL: 23 checks pass, 5 fail (crossings, ir, slack,
clocks, electrical), and frozen, antenna, rebuilt, levels, faults and record do
not apply (record wrote runs/signoff.csv with 14 figures). crossings, ir and
electrical fail only on pending rows written for full-1 under which nothing
failed any more, and slack on two such rows besides its one real item; those
rows are removed. The misses on the design are setup at SS in func mode and
clock slew at TT.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, grid, design, equiv, rtl, corners,
       macros, routing, parasitics, power, exceptions, constrained, sdc,
       goals
     - pass
   * - bench, coverage, mutants, gatesim
     - pass: 26 bench items, 99.81% of lines and 99.07% of branches, 29 of 30
       and 19 of 20 mutants, 24 gate-level items on the final netlist
   * - drc, lvs
     - pass (asap7 has no LVS deck: metal and vias traced to the cells' pins)
   * - crossings
     - pass on every item; failed only on its stale pending row. The scan
       stitch fault of full-1 is gone
   * - ir
     - pass: VDD 2.18% (15.2 mV) and VSS 1.96% (13.7 mV), both at a core_clk
       clock buffer at (192.0, 101.8 um), against 3%; full-1 read 2.85% and
       3.28%. Failed only on its stale pending row
   * - electrical
     - pass on every item (slew, capacitance, port buffers at every corner in
       both modes); failed only on its stale pending row
   * - power
     - 104.7 mW in the workload run at the SDC periods (66.6 mW of it in the
       macros, 17.8 mW clock, 2.0 mW leakage)
   * - slack
     - fail: setup at SS in func mode (below); every other item passes
   * - clocks
     - fail: clock slew 61.4 ps at TT (limit 60) at
       ``u_link_tx.fifo_wr_data[3]``'s clock pin, 7 of 15,780 clock pins, in
       both modes; SS and FF pass

Worst slack per mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Endpoints missing
   * - func SS
     - -54.7
     - +32.1
     - 4 setup (-67.7 in all)
   * - func TT
     - +153.4
     - +14.1
     -
   * - func FF
     - +211.6
     - +0.1
     -
   * - shift SS
     - +4,253.5
     - +32.1
     -
   * - shift TT
     - +4,341.5
     - +14.1
     -
   * - shift FF
     - +4,394.3
     - +0.1
     -

.. code-block:: text

   fail setup/func/SS: -0.054693 ns (at least 0), u_vl_buffer.rd_vl_q[0]$_DFF_P_/QN
        to u_tag_tracker.move_payload[118]$_DFFE_PP_/D; 4 of 33549 endpoints miss,
        by 0.06774 ns in all
   fail slew/func/TT: 61.421 ps (at most 60), u_link_tx.fifo_wr_data[3]$_DFF_P_/CLK;
        7 of 15780 pins over

Against full-1 the setup misses fell from 74 endpoints (-946.3 ps in all) to 4,
on the same path. Its launch register is on the west band's clock tree (323.3
ps at SS) and its capture register on the root tree (255.3 ps), 68 ps apart, and
two x1 gates on it drive 16.2 and 25.0 fF of extracted wire (255 and 167 ps).
The flow's repair, at global-route parasitics with a 40 ps margin, saw the path
at +40.0 ps or better. The hold margin of 18 ps left +0.1 ps at FF in sign-off,
against -1.9 ps at the 10 ps margin of full-1, at the cost of 8,956 hold
buffers at the clock tree stage against 2,620.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset simulation
     - pass
   * - Scan shift through all 16 chains of the final netlist
     - pass
   * - Clock skew and insertion, extracted
     - fail: core_clk skew 96.6 ps at SS and 81.3 ps at FF (limit 80),
       insertion 358.2 ps at SS (limit 350) and 260.0 ps at FF; every other
       tree at most 30.1 ps of skew and 216.0 ps of insertion
   * - Gray pointer spread and delay, extracted
     - pass, all 44 buses at SS and FF (spread at most 48.5 ps, delay at most
       178.8 ps)
   * - SLVT share
     - pass, 10.17% of 81,232 cells
   * - Utilization and outline at the floorplan
     - pass, 52.86%, height over width 1.212
   * - Bump-site feed points
     - the final database gives the committed points (120 VDD, 96 VSS)

The earliest core_clk sink was again a model bridge register file clock pin
(261.6 ps at SS), the latest a transmit FIFO register (358.2 ps). Commit c8d1d25,
after this run, delays those pins by one buffer (see *Clock tree trials*).

.. image:: routed.png

The picture is full-2's routing on M2 to M7, drawn by scripts/layout_picture.py
from the final DEF.
