Routed pass
===========

Run ``route-3`` carries the first full pass (``pass-1``, RTL of commit da615a9,
flow of commit 0953fbb) from its global route database to GDS, and runs the
whole ``signoff run`` on it in both modes at SS, TT and FF. It is not a clean
``make signoff``: global routing was redone on the repaired database of
``pass-1`` with the layer adjustments of flow/grt_pre.tcl (M2 0.55, M3 0.35),
without repeating its repair, and the run then went on with ``make signoff`` on
the same clone. Its synthesis is the stock one, from before the register names
were kept.

Routing
-------

The second global route used 28.79% of the derated tracks with no overflow. Timing
read again at global-route parasitics after it, with both corners loaded, was
-276.0 ps setup and -40.7 ps hold. The same reading of the first route gave -96.1
ps and -36.4 ps, so the new adjustments cost about 180 ps on the worst path, a
tag tracker path whose OR4x1 then drove 17.8 fF.

Detailed routing ran with 12 threads beside other jobs and converged in seven
iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 24,346
     - 41 min 24 s
   * - 1
     - 2,556
     - 52 min 45 s
   * - 2
     - 1,757
     - 29 min 50 s
   * - 3
     - 44
     - 13 min 40 s
   * - 4 and 5 (guide tiles)
     - 9
     - 3 min 21 s
   * - 6 (stubborn tiles)
     - 0
     - 16 min 33 s

The stage took 2 h 47 min with pin access, at a peak of 37.1 GB, and left 810,086
um of wire and 889,865 vias, no antenna violation, and no unrouted net. The
final report with extraction took 8 minutes and the GDS merge half a minute.

Route-3's picture was replaced in this folder by that of run full-1 (see *Full
pass full-1*), whose floorplan and bands are the same.

Sign-off
--------

``make signoff`` in the clone, ``signoff run`` with 8 jobs into
build/signoff/full:

The verdict was SIGNOFF FAIL: 22 checks pass, 7 fail, and frozen, antenna,
rebuilt, levels and faults do not apply. Its last check ended 61 minutes after the start, most of the time going to
rtl, macros, gatesim, routing and drc.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, grid, design, crossings, equiv,
       corners, macros, routing, exceptions, constrained, clocks, sdc, goals
     - pass
   * - bench, coverage, mutants, gatesim
     - pass: 25 bench items, 99.81% of lines and 99.07% of branches, 22
       gate-level runs on the final netlist
   * - drc, lvs
     - pass (asap7 has no LVS deck: metal and vias traced to the cells' pins)
   * - slack
     - fail, 29 of 45 items (below)
   * - electrical
     - fail: 185 pins over the 320 ps slew limit at SS (worst 474.4 ps on a
       hold buffer), 129 at TT, 141 at FF (core_clk leaf inputs 415.8 ps);
       2 pins over 23.04 fF; 7 scan_in ports with no buffer ahead of the
       first flop
   * - parasitics
     - fail: 112 of 79,511 nets have no parasitics, all in the lane trees,
       whose buffers and nets carry the port bit in their names
       (clkbuf_0_rx_clk[0], rx_clk[0]_regs) and are not found in the SPEF
   * - power, ir
     - could not run, for the same names
   * - rtl
     - fail: 7,596 of 15,627 register next states, 7 of 683 outputs and 38 of
       2,267 macro inputs differ; see *Synthesis* in the plan for the cause
   * - record
     - could not run: no recorded row yet

Worst slack per mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Endpoints missing
   * - func SS
     - -313.6
     - +4.7
     - 351 setup
   * - func TT
     - -41.9
     - -21.1
     - 4 setup, 30 hold
   * - func FF
     - +100.5
     - -45.7
     - 160 hold
   * - shift SS
     - +3,845.7 (output -503.6)
     - -271.6 (output -117.0)
     - 677 hold, 219 output hold, 2 removal, 1 output setup
   * - shift TT
     - +4,071.4 (output -446.2)
     - -246.2 (output -108.7)
     - 728 hold, 269 output hold, 2 removal, 1 output setup
   * - shift FF
     - +4,168.8 (output -416.6)
     - -246.7 (output -107.9)
     - 1,075 hold, 277 output hold, 2 removal, 1 output setup

The setup misses are the tag tracker paths that the second global route
lengthened. The func hold misses run from the deskew stage to the CRC stage of
the receive link. The shift misses are functional paths between the twelve
trees, which the one scan clock drives with up to 400 ps of skew between them,
the ring outputs, and the reset bypass to ``model_rsp_ready``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset simulation
     - pass
   * - Scan shift through all 16 chains of the final netlist
     - pass, 982 or 983 flops a chain, 11 lockup latches
   * - Clock skew and insertion, extracted
     - fail: core_clk skew 154.9 ps at SS and 147.9 ps at FF, insertion 477.3 ps
       at SS and 374.3 ps at FF; every other tree at most 21.3 ps of skew and
       219.5 ps of insertion
   * - Gray pointer spread and delay, extracted
     - pass, all 44 buses at SS and FF
   * - SLVT share
     - 9.29% of 78,215 cells
   * - Utilization and outline
     - 52.92%, height over width 1.212
   * - Bump-site feed points
     - the final database gives the committed points (47 a rail)

ECO stage
---------

flow/eco.tcl repairs the routed block against the flow's own extraction and
routes the changed nets again. On route-3's final database, with 20 ps of setup
and 10 ps of hold margin, it read -313.6 ps of setup and -42.4 ps of hold before
repair, the same worst setup as sign-off at SS, fixed 26 slew and 3 capacitance
violations with 20 buffers and 4 resized cells, resized 1,232 cells and swapped
pins on 425 for setup (-89.5 ps left on 46 endpoints), and added 680 hold
buffers. Legalization then moved enough cells to strip the wires of 6,230 nets,
and the detailed router's first iteration over them took about an hour, as long
as a fresh route, and left 12,325 violations. The run was stopped there with the
session, so the ECO stage has no routed result yet. Legalization in the stage now
moves only new and resized cells.

Not run in route-3: power and IR drop (sign-off could not read the parasitics),
the record check, and any sign-off on an ECO result. This run used the version
of flow/eco.tcl before the port buffers and the locked legalization were added.
