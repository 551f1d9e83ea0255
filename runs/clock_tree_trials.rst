Clock tree trials on the placed database of commit 0b591b0
==========================================================

These trials ran the clock tree step alone (the flow's tree preparation, the tree
builder, legalization and the SRAM clock pin reconnection, without timing
repair) on the placed database of commit 0b591b0, which equals run full-2's
placement (same checksum of 3_4_place_resized). Arrivals are the clock report's
(scripts/clock_report.tcl), one corner a session, with placement parasitics.
They are not extracted figures. With the same tree construction, run pass-2
read 78.5 ps of skew and 351.7 ps of insertion for core_clk at SS at this stage,
and run full-1 read 97.2 and 363.8 ps extracted at the end, about 19 and 12 ps
more.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the flow of 0b591b0
     - core_clk skew SS / FF (ps)
     - core_clk insertion SS / FF (ps)
   * - e0
     - none
     - 77.0 / 72.7
     - 350.3 / 259.9
   * - e1
     - one root repeater halfway from the port to the middle of the root
       tree's sinks
     - 77.0 / 72.7
     - 354.3 / 263.2
   * - e3
     - one root repeater at 97% of that way
     - 78.2 / 74.0
     - 363.0 / 262.0
   * - e7
     - two root repeaters evenly spaced (with the e6 change)
     - 66.7 / 55.4
     - 364.9 / 267.9
   * - e2
     - a BUFx2 (RVT) ahead of each clock pin of the model bridge register files
     - 77.1 / 44.2 (the register files now the latest at SS)
     - 375.3 / 259.9
   * - e4
     - a BUFx12f (SLVT) ahead of each of those pins
     - 59.8 / 62.9
     - 350.3 / 259.9
   * - e5
     - a BUFx4f (SLVT) ahead of each of those pins
     - 52.1 / 55.5
     - 350.3 / 259.9
   * - e6
     - as e5, on the core_clk pins only (the model_clk tree unchanged, 28.3 /
       13.1 ps of skew)
     - 52.1 / 55.5
     - 350.3 / 259.9

The register files' clock pins hang on gated trees of their own, which the tree
builder does not balance against the register tree; they were the earliest
core_clk sinks (273.3 ps at SS, against 298.2 ps for the earliest register).
e6 went into flow/cts_post.tcl (commit c8d1d25) and, run as the flow's clock tree
stage with timing repair on the same placed database, gave the same skew and
insertion, 8,958 hold buffers (8,956 before) and +40.39 ps of setup after
repair. In e6 the register files' read paths keep at least 363.7 ps of setup
slack at SS.

Root repeaters between the port and the tree made the latest sinks later in
every form tried, since the tree builder still puts its own root buffer at the
middle of the sinks. The latest sinks are the trace output registers in the
south strip, which the register tree reaches from the middle of the block
through five levels and a leaf (350.3 ps at SS); the insertion limit of 350 ps
is not met by any trial.
