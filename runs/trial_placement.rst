Trial placement
===============

The full design was synthesized and placed twice on the banded floorplan at
889 ps. Both runs used 8 threads.

trial-1
-------

The first synthesis of the complete RTL gave 71,038 cells, of which 15,061 were
flip-flops and 100 clock gates, and 22,734 um2 with the 13 macros. That is about
twice the plan's estimate of 34,000 cells, while the register count matches the
plan's 15,000. Most of the difference is small logic cells (9,493 inverters,
7,934 NAND2 and 6,006 OA211) from the wide selects of the tag tracker, the
transmit FIFO and the CRC trees. The global placement report read::

    tns max -2497.95
    wns max -58.54
    core_clk period_min = 947.54 fmax = 1055.37

trial-2
-------

The second run took the final transaction units (commit 24edc66), whose tag
tracker keeps four tags a lane in registers. Synthesis gave 69,205 cells with
15,713 scan-capable flip-flops, 24 reset synchronizer flops and 100 clock gates.
The outline was set from this netlist at 52% utilization. The run's own checks
after global placement read::

    pass  0 names in the SDC match nothing
    pass  check_setup: every endpoint constrained, every input and register clocked
    pass  SLVT 6.8 % of 69338 cells, at most 28 %
    timing  core_clk   WNS   -106.1 ps  TNS    -5673.5 ps     139 endpoints failing

The CI sequence on a clean clone (run ``ci-dry``, 6 threads) reproduced these
figures exactly. Repair after global placement and detailed placement then gave,
with placement parasitics::

    PLACED core_clk   WNS     -7.8 TNS      -12.2 failing 2

and every other clock had at least 290 ps of slack. Both failing endpoints are
the tag tracker's free-list head, whose next value is a 256-to-1 read of the link
memory at its own address. The floorplan check on the
placed database passed: 52.9% utilization at the floorplan, every macro in its
planned orientation with its pins facing a channel of at least 19.6 um, no cell
in a 2 um halo, every port on its planned edge, the lane pins in bump order, and
16 scan chains of 982 to 983 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-1
     - trial-2
   * - Synthesized cells
     - 71,038
     - 69,205
   * - Flip-flops
     - 15,085
     - 15,737
   * - Core (um)
     - 181.4 x 220.3
     - 196.0 x 237.6
   * - core_clk WNS at global placement (ps)
     - -58.5
     - -106.1
   * - core_clk WNS after placement repair (ps)
     - not run
     - -7.8 (ci-dry)

The placed instance count stays near 69,000 against the plan's estimate of
about 50,000. ``EB_DEPTH`` is kept at 10, since depth 12 adds about 180 cells a
lane and moves the count further away. The design is neither padded nor cut to
meet the estimate.

Not run here: clock tree synthesis, routing, extraction and the sign-off timing,
so the slack above rests on ideal clocks and placement parasitics, and the SRAM
timing on the kit's typical-only views is an estimate.
