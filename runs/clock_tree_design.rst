core_clk tree, second design
============================

Run full-2 read 96.6 ps of core_clk skew and 358.2 ps of insertion at SS on the
extracted block, against limits of 80 and 350 ps. The tree stage of commit
c8d1d25 (register file clock delay) had 52.1 ps and 350.3 ps at SS with
placement parasitics, and routing adds about 10 to 20 ps to both. The aim was
about 320 ps and 60 ps at the tree stage.

These trials ran the clock tree stage alone (tree preparation, the tree
builder, legalization and the post-tree hookups, no timing repair) on the placed
database of commit 0b591b0, which equals run full-2's. Figures are core_clk
arrivals at every register, SRAM and register file clock pin, with placement
parasitics and one corner a session; trial b0 repeats trial e6 of *Clock tree
trials on the placed database of commit 0b591b0* exactly.

Where the delay went
--------------------

Stage by stage at SS in b0, the latest sink (a trace output register in the
south strip) was reached as follows. "In" and "out" are the arrivals at the
stage's input and output in ps.

.. list-table:: b0, core_clk port to ``u_trace_pipe.trace_out[28]``, SS
   :header-rows: 1

   * - Stage
     - Cell
     - Place (um)
     - In
     - Out
     - Fanout
   * - core_clk_root
     - BUFx24 SLVT
     - 95, 1
     - 11.4
     - 39.1
     - 1
   * - wire16238 (clock net repair)
     - BUFx16f SLVT
     - 112, 64
     - 51.4
     - 76.9
     - 2
   * - clkbuf_regs_0\_
     - BUFx24 SLVT
     - 126, 120
     - 99.6
     - 132.2
     - 1
   * - level 0
     - BUFx24 SLVT
     - 127, 120
     - 132.6
     - 157.8
     - 2
   * - level 1
     - BUFx24 SLVT
     - 132, 97
     - 161.7
     - 187.4
     - 2
   * - level 2
     - BUFx24 SLVT
     - 125, 75
     - 193.4
     - 219.6
     - 2
   * - level 3
     - BUFx24 SLVT
     - 117, 48
     - 224.6
     - 250.9
     - 4
   * - level 5
     - BUFx24 SLVT
     - 106, 25
     - 258.9
     - 288.7
     - 9
   * - leaf
     - BUFx24 SLVT
     - 58, 5
     - 313.1
     - 349.6
     - 21

Each level costs 25 to 36 ps, of which 4 to 24 ps is wire. Three findings came
from these paths:

- ``clkbuf_regs_0_`` drives one buffer 0.8 um away and costs 33 ps. The tree
  builder logged ``Clock net "core_clk_root_out" for macros has 2 sinks``: it
  took the two clock gates of the model bridge register files for macros and
  split the root net into a macro tree and a register tree, so every register
  on the root tree paid one more level.
- The transmit FIFO entries, behind ICGx1 gates, lost 46 ps in the gate, which
  drives the first BUFx24 of its entry's tree. They were the second-latest group
  (344.0 ps).
- The builder balances levels, not arrivals. Inside the root tree the
  registers spread from 307.1 to 350.3 ps, those near the middle of the block
  being earliest.

Trials
------

.. list-table:: core_clk at the clock tree stage, placement parasitics (ps)
   :header-rows: 1

   * - Trial
     - Change against b0
     - Skew SS / FF
     - Earliest and latest at SS
   * - b0
     - none (flow of commit c8d1d25)
     - 52.1 / 55.5
     - 298.2, 350.3
   * - c1
     - register file gates off the root net before the tree, back on a
       nearby tree net after it, without the BUFx4f delays
     - 324.8 / 120.8
     - 264.9, 589.7 (the ICGx1 gates drove their register files unbuffered)
   * - c2
     - c1, and every ICGx1 gate swapped for ICGx3 (RVT)
     - 86.6 / 52.4
     - 264.9, 351.5 (register files late)
   * - c3
     - c2, the gated register file nets given trees of their own, and leaf
       balancing (window 40 ps, BUFx4f SLVT ahead of early leaves, two passes)
     - 45.1 / 34.5
     - 289.7, 334.8
   * - c4
     - c3 with ICGx5 in SLVT
     - 42.8 / 33.3
     - 293.6, 336.5 (register files 339 ps)
   * - c6
     - c4, with the register file gates' net chosen among the eight best
       predictions by measuring each
     - 45.3 / 39.1
     - 285.1, 330.4
   * - c9
     - c6, SRAM clock pins placed by prediction on any tree net within 30 um,
       and only nets without further clock loads balanced
     - 70.9 / 55.3
     - 264.3, 335.3
   * - c10
     - c6, SRAM clock pins on the net that feeds the nearest leaf
     - 101.5 / 79.6
     - 254.3, 355.7
   * - c11
     - c6, the register file gates' net chosen as the best of the nearest net
       of each tree level, measured
     - 45.3 / 39.1
     - 285.1, 330.4

In c6 and c11 the transmit FIFO entries end at 318.6 ps (344.0 in b0), the root
tree's registers at 321.9 ps (350.3), and the latest sinks are the SRAM clock
pins of the receive buffers on their leaves (330.4 ps). 210 leaves got one delay
buffer and 102 a second, 312 BUFx4f cells in all. The register file gates'
predicted arrivals missed the measured ones by up to 25 ps, which is why c11
measures one candidate net per tree level (6 measurements for the two gates).
c9 and c10 moved SRAM clock pins higher up the tree and made things worse: an
SRAM pin on a branch net delays every leaf below it.

c11 went into flow/cts_pre.tcl and flow/cts_post.tcl. At SS its paths read:

.. list-table:: c11 stages at SS, arrival at each stage's output (ps)
   :header-rows: 1

   * - Path
     - Stages
     - Arrival at the sink
   * - west band, ``u_deskew`` register
     - trunk 0, trunk 1, trunk west, levels 0, 1, 3, 4, leaf: 40.0, 101.8,
       148.8, 174.6, 206.3, 240.7, 275.4, 317.0
     - 319.6
   * - transmit FIFO entry 0
     - trunk 0, trunk 1, trunk gates, ICGx5, levels 0, 1, leaf: 40.0, 101.8,
       157.0, 197.9, 223.8, 259.7, 315.8
     - 318.6
   * - root tree, register file of the request FIFO
     - root, levels 0 to 3, ICGx5, gated levels 0 and 1: 40.4, 114.2, 145.3,
       179.0, 209.9, 234.5, 257.9, 285.5
     - 292.2

Clock slew at TT
----------------

Run full-2 failed the clock slew limit of 60 ps at TT on 7 clock pins. All of
them are on one leaf net, traced on full-2's final database with its SPEF:

.. code-block:: text

   61.4 u_link_tx.fifo_wr_data[3]$_DFF_P_/CLK net clknet_leaf_72_core_clk_trunk_west_out fanout 32
        driver clkbuf_leaf_72_core_clk_trunk_west_out BUFx24_ASAP7_75t_SL at 41904 75330
   58.3 u_vl_buffer.g_lane[0].u_ram.u_macro/clk net clknet_leaf_72_core_clk_trunk_west_out fanout 32
        sink at 56080 26160

The flow had hung the SRAM clock pin of lane 0's receive buffer on the leaf of
the nearest register, whose buffer stood 50 um away, and that wire slowed the
whole leaf. The tree stage now hangs each SRAM clock pin on the net of the
nearest leaf buffer: in c11 those pins sit 4.4 to 16.0 um from their leaf
buffers. Clock pin slew at TT is not measured before routing, so the fix is
not yet shown on a routed block.

What this does not show
-----------------------

These are figures before timing repair and routing, with placement parasitics.
The insertion of 330.4 ps leaves about 20 ps for routing against 350 ps, less
than the aim of 30. The trunk is unchanged, a hand-placed BUFx24 chain on the
clock layer estimate of M5, with 124 um and 97 um spans that cost 26 and 19 ps
of wire; wider wire on M6 and M7 was not tried, since the placement estimate
cannot show it.
