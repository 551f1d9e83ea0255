First full pass
===============

Run ``pass-1`` takes the frozen RTL (commit da615a9) through the flow toward GDS
on a clean clone with 8 threads. This record gives what the run reached in this
session and the figures of each stage.

How the run was made
--------------------

Synthesis, floorplan and placement ran on a clean clone of commit e3cd822
(``make cts``). Two false misses then showed in the flow's own SDC, which frees
the scan controls so that repair buffers their nets:

* with ``test_mode`` free, ``model_rst_n`` reached ``model_rsp_ready`` through
  its synchronizer's bypass mux, a -3,540 ps miss against the 700 ps reset bound
  that floorplan and placement repair worked on (370 cells resized, 255 of them
  by a Vt swap);
* after the clock tree, every reset port reached the registers through the same
  bypass (-355 ps), and ``scan_in`` missed the crossing bound by 375 ps through
  its mean-arrival input delay.

The clock tree stage was stopped, the flow SDC fixed (commits 2ef7b23 and
3c0bf25: ``test_mode`` held at 0 as in the functional mode, ``scan_in`` false
for setup only) and pulled into the clone, and the run resumed from the placed
database. The placed results' dates were renewed by hand so that make did not
redo synthesis, whose inputs had not changed but for the flow SDC's exceptions.
The placement of this run therefore carries the repair of the first false miss.
A run of ``make signoff`` from one commit, with no stop, has not been made.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - about 5 min
     - 69,205 cells with 13 macros, 15,713 scan flops, 24 synchronizer flops,
       100 clock gates, 22,968 um2
   * - Floorplan, macros, taps, power grid
     - 3 min 12 s
     - core 196.02 x 237.60 um, 52.92% utilization
   * - Global placement and scan stitching
     - 20 min 26 s
     - 16 chains of 982 or 983 flops
   * - Placement repair and legalization
     - 7 min 16 s
     - 
   * - Clock trees and repair
     - 8 min 16 s
     - setup +0.03 ps, hold at its 10 ps margin with 2,083 hold buffers
   * - Global route and repair
     - 42 min 36 s
     - no overflow, 25.1% of the derated tracks used; setup -144.9 ps before
       repair and +0.01 ps after, hold at its 10 ps margin with 1,192 more
       buffers
   * - Detailed route
     - over 80 min, not finished
     - 29,205 violations after the first iteration (60 minutes, 30 GB)

The times are wall-clock with 8 threads. The global route stage spends 10.5
minutes in pin access and 23 minutes in hold repair. Timing at global route is
against global-route parasitics at SS and FF in one session, as the flow repairs.

Clock trees
-----------

``make reports`` figures on the clock tree database (``4_cts.odb``, placement
parasitics), one corner a session:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS skew, insertion (ps)
     - FF skew, insertion (ps)
   * - ``core_clk``
     - 11,780
     - 109.2, 442.6 (both fail)
     - 113.4 (fails), 342.7
   * - ``rx_clk_0`` to ``rx_clk_7``
     - 407 each
     - 4.7 to 24.2, 169.0 to 174.5
     - 8.1 to 13.6, 103.5 to 113.9
   * - ``tx_clk``
     - 571
     - 18.0, 162.2
     - 17.1, 112.0
   * - ``model_clk``
     - 85
     - 18.6, 244.1
     - 4.2, 158.3
   * - ``ring_clk``
     - 73
     - 1.3, 81.2
     - 1.4, 50.9

``core_clk`` misses the 80 ps skew at both corners and the 350 ps insertion at SS.
The flops of the core domain in the lane band, at the far west edge, come last,
and the tag tracker and model band flops first. In the trial tree (same settings,
trial placement) the path to a lane band flop was the pin and its buffer (69 ps),
a 50 ps trunk to the tree's root, seven H-tree levels of about 28 ps each, and a
long last branch and leaf of 122 ps, where a tag tracker leaf took 26 ps. Three tree settings were
tried on the trial placement before this run (see the clock tree settings in
flow/config.mk), and balancing the early leaf nets with buffers after the tree
made skew 140 ps and insertion 503 ps, so that was dropped.

Detailed routing trial
----------------------

The first iteration of pass-1's detailed routing left 29,205 violations, most of
them on M2 and M3 (eolKeepOut 7,899, recheck 5,135 and shorts 2,511 on M2). A
trial (``route-2``) routed the same global route database again with the global
router's adjustment raised to 0.55 on M2 and 0.35 on M3, which moved demand to M4
and M5 with no overflow (28.8% of the derated tracks used), and ran one
iteration of detailed routing with 12 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - M2 and M3 adjustment
     - Violations after the first iteration
     - Time of the first iteration
   * - ``pass-1``
     - 0.25, 0.25
     - 29,205
     - 60 min, 8 threads, beside other runs
   * - ``route-2``
     - 0.55, 0.35
     - 24,346
     - 37 min, 12 threads

The flow now sets these adjustments before global routing (flow/grt_pre.tcl),
where the placer does not read them. The gain is modest, M2 still holds most of
the violations, and no iteration beyond the first has been run with it.

What failed or was not run
--------------------------

* Detailed routing had not finished when this record was written, so fill, the
  final database, extraction, GDS, the full ``signoff run``, the Gray pointer
  report and the scan shift simulation on the final netlist, the power and IR
  drop runs and the layout picture of the routed block do not exist for this
  run.
* The sign-off logic checks were run on the global route database (see below).
