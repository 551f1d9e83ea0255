Full pass full-1
================

Run ``full-1`` is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of commit b814ac6 (RTL of commit da615a9), from synthesis to GDS and the whole
``signoff run`` in both modes at SS, TT and FF. Nothing was resumed or run by
hand. The flow used 8 threads up to global routing and 12 from detailed routing
on, with no other job beside detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 4 min 53 s
     - 68,755 cells with register names kept (sign-off's count)
   * - Floorplan, macros, taps, grid
     - 2 min 23 s
     - die 198.18 x 239.76 um, 52.92% at the floorplan
   * - Global placement with scan stitch
     - 10 min 20 s
     - 16 chains of 984 or 985 flops
   * - Placement repair and detailed placement
     - 3 min 51 s
     - core_clk -7.2 ps at placement parasitics, 61 endpoints
   * - Clock trees, repair
     - 6 min 19 s
     - 2,620 hold buffers, 200 lane tree objects renamed
   * - Global route, repair
     - 25 min 46 s
     - 27.70% of derated tracks, no overflow; setup -104.6 ps before repair and
       +0.9 ps after it, 136 hold buffers
   * - Detailed route
     - 2 h 16 min 28 s
     - 0 violations after 7 iterations, 777,394 um of wire, 861,084 vias,
       peak 36.0 GB
   * - Fill, final report with extraction, GDS
     - 8 min 18 s
     -
   * - Own checks and picture
     - 7 min 30 s
     - see below
   * - ``signoff run``, 8 jobs
     - 44 min
     - SIGNOFF FAIL
   * - Whole run
     - 4 h 10 min 19 s
     - peak 36.9 GB

Detailed routing converged in the same way as route-3's, one iteration shorter
in time:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 25,173
     - 37 min 0 s
   * - 1
     - 2,887
     - 45 min 5 s
   * - 2
     - 1,770
     - 28 min 48 s
   * - 3
     - 49
     - 14 min 49 s
   * - 4 and 5 (guide tiles)
     - 2
     - 1 min 6 s
   * - 6 (stubborn tiles)
     - 0
     - 49 s

Sign-off
--------

The verdict was SIGNOFF FAIL: 21 checks pass, 6 fail, 2 are open (every failing
item on the pending list), and frozen, antenna, rebuilt, levels and faults do
not apply. Four of the six fail only on pending rows written for route-3 under
which nothing failed any more (rtl, parasitics, power, record), and those rows
are removed. The two that fail on the design are crossings and ir.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, grid, design, equiv, corners, macros,
       routing, exceptions, constrained, clocks, sdc, goals
     - pass
   * - bench, coverage, mutants, gatesim
     - pass: 25 bench items, 99.81% of lines and 99.07% of branches, 28 of 30
       and 19 of 20 mutants, 22 gate-level runs on the final netlist
   * - drc, lvs
     - pass (asap7 has no LVS deck: metal and vias traced to the cells' pins)
   * - rtl
     - pass on every compared point (192 of 50,255 on 20,000 random cycles,
       the CRC trees); failed only on its three stale pending rows
   * - parasitics
     - pass on every net; failed only on its stale pending row. The lane tree
       names no longer carry the port bit
   * - power
     - 104.5 mW in the workload run at the SDC periods (66.6 mW of it in the
       macros, 17.9 mW clock, 2.0 mW leakage); failed only on its stale row
   * - ir
     - fail: 3.28% (23.0 mV) on VSS at a lane 1 clock buffer near the
       south-west corner, against 3%; VDD passes
   * - crossings
     - fail: ``u_model_bridge.u_rsp_fifo.u_rd_ptr_sync.meta[6]`` feeds a
       lockup latch besides its second stage (below)
   * - slack
     - open, 36 of 39 items pass (below)
   * - electrical
     - open: slew over 320 ps on 96 pins at SS (worst 523.6 ps), 66 at TT, 69
       at FF; capacitance passes; 8 scan_in ports with no buffer ahead of the
       first flop
   * - record
     - runs/signoff.csv written with 14 figures; failed only on its stale row

Worst slack per mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Endpoints missing
   * - func SS
     - -61.8
     - +22.7
     - 74 setup (-946.3 in all)
   * - func TT
     - +160.2
     - +13.0
     -
   * - func FF
     - +216.0
     - -1.9
     - 3 hold
   * - shift SS
     - +4,307.9
     - +2.3
     -
   * - shift TT
     - +4,374.3
     - +2.6
     -
   * - shift FF
     - +4,416.8
     - -0.7
     - 1 hold

.. code-block:: text

   fail setup/func/SS: -0.061782 ns (at least 0), u_vl_buffer.rd_vl_q[0]$_DFF_P_/QN
        to u_tag_tracker.move_payload[114]$_DFFE_PP_/D; 74 of 33549 endpoints miss
   fail hold/func/FF: -0.001891 ns (at least 0), u_link_rx.rxb_wr_data[23]$_DFF_P_/QN
        to u_vl_buffer.g_lane[1].u_ram.u_macro/wd_in[23]; 3 of 33354 endpoints miss
   fail hold/shift/FF: -0.000735 ns (at least 0), scan_in[14]
        to u_tx_fifo.g_entry[10].word[72]$_DFF_P_/SI; 1 of 15756 endpoints miss

Against route-3, the clean run with register names kept, the core_clk trunk and
repair at global route cut the worst setup from -313.6 to -61.8 ps at SS and the
worst func hold from -45.7 to -1.9 ps at FF. The setup misses are tag tracker
paths from the virtual lane read select into the tag move payload, 62.7 ps worse
than the flow's own figure at global route (+0.9 ps).

The crossings miss is a scan stitch fault. The stitch ended each chain off a
first synchronizer stage but not each side-domain segment, and the model_clk
segment of one chain ended on the response FIFO's read pointer synchronizer, so
that stage fed the lockup latch into the core_clk part as well as its second
stage. Route-3's stitch, on stock synthesis, happened to end no segment there.
flow/scan_stitch.tcl now ends every segment off a first stage, and the floorplan
and scan check has a line for it, which fails on full-1's placed database:

.. code-block:: text

   FAIL  1 lockup latches behind a first synchronizer stage
         {u_model_bridge.u_rsp_fifo.u_rd_ptr_sync.meta\[6\]$_DFF_P_}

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
     - fail: core_clk skew 97.2 ps at SS and 81.6 ps at FF (limit 80),
       insertion 363.8 ps at SS (limit 350) and 264.9 ps at FF; every other
       tree at most 31.0 ps of skew and 216.2 ps of insertion
   * - Gray pointer spread and delay, extracted
     - pass, all 44 buses at SS and FF
   * - SLVT share
     - pass, 10.82% of 74,469 cells
   * - Utilization and outline at the floorplan
     - pass, 52.86% (11,139.6 um2 of cells and 13,480.9 um2 of macros),
       height over width 1.212
   * - Bump-site feed points
     - the final database gives the committed points

The core_clk trunk of flow/cts_pre.tcl brought the tree from 154.9 to 97.2 ps of
skew and from 477.3 to 363.8 ps of insertion at SS against route-3. It is still
over both limits at SS.

.. image:: routed.png

The picture is full-1's routing on M2 to M7, drawn by scripts/layout_picture.py
from the final DEF.

ECO on full-1
-------------

``make eco`` (flow/eco.tcl of commit b814ac6, 20 ps setup and 10 ps hold margin)
was run on full-1's final database after its sign-off. Against the flow's own
extraction it read the same worst setup as sign-off at SS:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - Before repair
     - -61.8 (132 endpoints with the margin)
     - -4.2
     -
   * - Slew repair
     -
     -
     - 6 buffers
   * - Port buffers
     -
     -
     - 7 buffers (sign-off counted 8 ports without one)
   * - Setup repair
     - +20.4
     -
     - 255 resized (120 of them to another Vt), 33 pin swaps
   * - Hold repair
     -
     - +10.0
     - 211 hold buffers

Legalization moved only the 224 new cells and the resized ones, and 898 nets
lost their wires, against 6,230 on route-3. The first attempt was stopped by the
machine's memory limit in the router's first iteration, with sign-off's routing
check beside it (31.9 GB for the ECO). The second, alone but for a CI dry run,
left 3,895 violations after the first iteration (29 min 29 s, peak 37.3 GB) and
877 after the second (29 min 54 s), and was in its third when it had to be
stopped with the session. The ECO therefore has no routed database, and nothing
after it (extraction, sign-off) was run.

The slew repair ran under OpenROAD's warning EST-0027 (no estimated parasitics,
wire load models used) and found 6 slew violations where sign-off counts 96 at
SS. The stage reads the SPEF into the timer, but the resizer was given no
parasitics of its own, so it does not yet clear the slew misses.
