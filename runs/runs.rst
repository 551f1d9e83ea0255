Courser-SPA runs
================

Each row is one run of the flow on the full design at 889 ps, SS corner, with
scan flops, clock gates, 5% derates and uncertainty in. Timing is core_clk setup
with ideal clocks and placement parasitics, the other clocks having positive
slack in every run. Overflow and DRC count are not given for runs that stopped
before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Core (um)
   * - ``trial-1``
     - before be8fc89
     - global placement
     - -58.5
     - -2,498
     - not judged
     - 
     - 
     - 71,038 synthesized
     - 181.4 x 220.3
   * - ``trial-2`` global placement
     - 24edc66
     - global placement
     - -106.1
     - -5,674
     - not judged
     - 
     - 
     - 69,338 placed
     - 196.0 x 237.6
   * - ``trial-2`` detailed placement
     - 24edc66
     - placement with repair
     - -2.4
     - -7.2
     - met with ideal clocks
     - 
     - 
     - 69,444 placed
     - 196.0 x 237.6

Records of the runs that decided something are in this folder:
*Trial placement* (trial_placement.rst).
