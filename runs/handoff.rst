Hand-off views
==============

Release run r1
--------------

``make handoff`` ran as the second command of the release run r1, on the final
routed database of its ECO stage (build/flow/results/asap7/courser_spa/eco),
and took 8 min 48 s. Its own lines:

.. code-block:: text

   PASS  views from build/flow/results/asap7/courser_spa/eco/6_final.odb
   PASS  mean arrivals and port slacks at SS from constraints/courser_spa_shift.sdc
   PASS  mean arrivals and port slacks at SS from constraints/courser_spa.sdc
   wrote build/handoff/courser_spa_func.sdc: late and early arrivals core_clk 313.89 and 269.7 ps, model_clk 176.36 and 153.11 ps, ring_clk 72.39 and 61.55 ps
   wrote build/handoff/work/courser_spa_model.sdc without set_driving_cell
   wrote build/handoff/courser_spa_shift.sdc: late and early arrivals scan_clk 278.79 and 240.59 ps
   PASS  timing model courser_spa_ff at FF in build/handoff/courser_spa_ff.lib
   PASS  timing model courser_spa_tt at TT in build/handoff/courser_spa_tt.lib
   PASS  timing model courser_spa_ss at SS in build/handoff/courser_spa_ss.lib
   PASS  Liberty read-back of courser_spa_ss with courser_spa_func.sdc
   PASS  Liberty read-back of courser_spa_tt with courser_spa_func.sdc
   PASS  Liberty read-back of courser_spa_ff with courser_spa_func.sdc
   PASS  LEF read-back of build/handoff/courser_spa.lef
   PASS  GDS read-back of build/handoff/courser_spa.gds
   PASS  courser_spa_shift.sdc on courser_spa.v at SS: every port slack within 10.0 ps of the committed constraints
   PASS  courser_spa_func.sdc on courser_spa.v at SS: every port slack within 10.0 ps of the committed constraints

The LEF read back as class BLOCK, 198.180 x 239.760 um, 1,434 pins (614 on M5,
818 on M4), VDD and VSS each with 24 shapes on M8 and 20 on M9, obstructions
on M1 to M7; the GDS as one top cell courser_spa with 232 cells and 43 layers,
its bounding box equal to the DEF die, with the four memory cells empty. Each
Liberty view was written in an OpenROAD session of its own at its corner. Sizes:
GDS 111.5 MB, database 155.5 MB, LEF 219 kB, Liberty 1.15 MB each, netlist
10.0 MB (20.6 MB with supplies), SPEF 132.6 MB. As in full-2, the database copy
and the netlist with supplies were not read back.

The clock table that ``make handoff`` writes (build/handoff/clocks.rst) gives,
for r1, core_clk from 271.6 to 362.2 ps at SS (90.6 ps of skew) and from 193.9
to 273.8 ps at FF, 6 to 9 buffer levels, 1,090 buffers, 18 clock gates and 581
dummy loads; the integration notes carry r1's arrivals.

Timing models against flat timing, r1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-flat`` (scripts/handoff_model_slack.tcl, scripts/handoff_flat.tcl
and scripts/handoff_flat.py) reads each timing model through the wrapper and
the hand-off netlist with its SPEF under courser_spa_func.sdc, one OpenSTA
session a corner and side, and prints the worst slack of each port group. The
flat side is read once as written and once after ``unset_timing_derate``. Run
``handoff-flat-1`` read r1's views in 91 s. Model minus flat, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - SS setup, no derate
     - SS hold, no derate
   * - trace_in
     - +23.7
     - +20.3
     - +14.9
     - +13.8
     - -0.5
     - +2.1
   * - rx_data
     - +20.7
     - +14.9
     - +11.9
     - +8.0
     - -2.1
     - +3.0
   * - model_rsp_data
     - +28.1
     - +18.1
     - +15.6
     - +9.4
     - +0.9
     - -1.0
   * - ring_in
     - +26.2
     - +7.3
     - +14.2
     - +2.9
     - -0.5
     - +1.1
   * - trace_out
     - +7.7
     - +10.8
     - +3.0
     - +7.7
     - -15.2
     - -7.3
   * - tx_data
     - +8.3
     - +4.3
     - +3.5
     - +3.2
     - -9.9
     - -8.1
   * - model_req_data
     - +18.7
     - +12.6
     - +15.8
     - +14.3
     - -16.1
     - -20.4
   * - ring_out
     - +6.8
     - +2.6
     - +2.0
     - +2.4
     - -4.1
     - -6.5

As on eco-1's views, the input checks of the model match flat timing without
derates to within 3 ps, so the model is optimistic by the block's own 5% derate
(up to 28.1 ps at SS, on model_rsp_data setup, and 20.3 ps of hold on
trace_in). The output arcs lie between the two flat readings. The SS figures
as written equal the hand-off's own port slacks (trace_in[17] at +32.56 ps) and
its Liberty read-back (+56.24 ps). trace_out hold at FF is negative in every
column (model -39.2 ps, flat -46.9 ps), from the standalone budget that counts
from the SS arrival, as described under *Timing model*. In the SPEF, 1,215
drivers have no parasitics, all on nets without a load (904 dummy clock loads,
310 memory read outputs and ``model_rsp_last``). TT was not compared.

Timing models with the derate, r6a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` leaves the session's derates out of every arc, and the
top's derate does not reach a setup or hold arc. ``make handoff`` therefore
moves each arc to the block's derated timing (``HANDOFF_MODEL_DERATE=1``, the
default). In each corner's session, once the model is written, the block is
timed with its derates and the driving cells of courser_spa_func.sdc, and the
worst setup and hold slack of every port is taken by edge. The model as written
is then timed in the wrapper under the same constraints, with the derate of its
cell at 1.0, and scripts/handoff_liberty.py moves each setup and hold table by
the difference at its pin and data edge. A Liberty arc gives one clock-to-output
delay for max and min analysis alike, and the written arc follows the latest
path to the port. Each clock-to-output arc is therefore moved by the setup
difference in the late view (courser_spa_ss.lib) and by the hold difference in
the early view (courser_spa_ss_early.lib). Both views carry the same setup and
hold arcs.

Run ``handoff-flat-r6a`` is ``make handoff-flat`` on views built this way from
the base route of run r6a (build/flow/results/asap7/courser_spa/base), read as
the integration notes prescribe: the late view for max and the early view for
min delays, with no derate on the block's cell. Run ``handoff-flat-old-r6a`` is
the same comparison on SS and FF models written without the derate from the
same database (``make handoff-flat-bad``, ``HANDOFF_MODEL_DERATE=0``), read as
before in one view with the top's derate on the block's cell. Both sides read
the model constraints (courser_spa_model.sdc, budgets from the mean arrivals at
SS, no driving cell) with the driving cells of courser_spa_func.sdc. The
budgets cancel in the difference, so these constraints serve at FF too. Model
minus derated flat, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup, old
     - SS setup, new
     - SS hold, old
     - SS hold, new
     - FF setup, old
     - FF setup, new
     - FF hold, old
     - FF hold, new
   * - trace_in
     - +22.91
     - +0.00
     - +19.41
     - +0.00
     - +13.79
     - +0.00
     - +12.39
     - +0.00
   * - rx_data
     - +20.16
     - +0.00
     - +15.10
     - +0.00
     - +11.52
     - +0.00
     - +8.37
     - +0.00
   * - model_rsp_data
     - +27.26
     - +0.00
     - +17.86
     - +0.00
     - +15.44
     - +0.00
     - +8.90
     - +0.00
   * - ring_in
     - +24.71
     - +0.00
     - +9.08
     - +0.00
     - +13.46
     - +0.00
     - +3.61
     - +0.00
   * - trace_out
     - +7.62
     - +0.00
     - +9.65
     - -0.01
     - +3.30
     - +0.00
     - +6.63
     - +0.00
   * - tx_data
     - +8.13
     - +0.00
     - +3.36
     - +0.00
     - +2.92
     - +0.00
     - +2.97
     - +0.00
   * - model_req_data
     - +19.74
     - +0.00
     - +11.17
     - +0.00
     - +16.54
     - +0.00
     - +13.29
     - +0.00
   * - ring_out
     - +8.23
     - +0.00
     - +1.06
     - +0.00
     - +2.82
     - +0.00
     - +1.68
     - +0.00

The new models read between -0.01 and +0.00 ps of derated flat timing in every
group at SS and FF, so their remaining pessimism is at most 0.01 ps in this
environment. The old models read up to 27.26 ps more setup slack
(model_rsp_data at SS) and 19.41 ps more hold slack (trace_in at SS), as on r5's
views, and fail the 2.0 ps bound in 30 of 32 group checks (see *Own checks on
bad input*). Without derates the flat side reads 3.7 to 34.7 ps more slack than
the new models.

The arcs are exact for the driving cell of the standalone constraints
(BUFx4_ASAP7_75t_R on every input) and its slew at each port. Port by port, the
moves at SS were +5.0 to +238.1 ps on the setup and hold arcs, +16.8 to +42.3
ps on the late clock-to-output arcs and -8.7 to -212.3 ps on the early ones
(at FF +3.6 to +171.0, +7.8 to +35.5 and -4.95 to -137.1 ps). Three kinds of
move go beyond the derate:

- The written clock-to-output arc follows the latest path, so the old models
  read up to 32.8 ps more hold slack on single outputs (model_req_data at SS)
  and 212.3 ps on ``model_rsp_ready``, whose earliest path is short.
- The reset ports' setup arcs moved by 75.8 (ring_rst_n) to 238.1 ps
  (core_rst_n) at SS. The constraints bound these paths with ``set_max_delay
  -ignore_clock_latency``, while the written arc takes off the clock arrival
  inside the block, which the top then no longer counts.
- The assertion edge of the twelve reset ports has no arc in the model, so a
  top that uses the model does not time it.

``write_timing_model`` also leaves the session's output nets without their
parasitics, so the block's slacks are taken after the SPEF is read again. TT
views are moved the same way but were not compared.

Timing models on the release run r6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``handoff-flat-r6`` is ``make handoff-flat`` on the views that ``make
handoff`` of commit 5067c98 built from release run r6's final database, and
run ``handoff-flat-old-r6`` is ``make handoff-flat-bad`` on the same database,
whose models are written without the derate and must fail. Model minus
derated flat, in ps, old and new:

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup, old
     - SS setup, new
     - SS hold, old
     - SS hold, new
     - FF setup, old
     - FF setup, new
     - FF hold, old
     - FF hold, new
   * - trace_in
     - +22.81
     - +0.00
     - +19.38
     - +0.00
     - +13.78
     - +0.00
     - +12.40
     - +0.00
   * - trace_out
     - +7.62
     - +0.00
     - +9.66
     - +0.00
     - +3.30
     - +0.00
     - +6.63
     - +0.00
   * - tx_data
     - +8.12
     - +0.00
     - +3.38
     - +0.00
     - +2.92
     - +0.00
     - +2.87
     - +0.00
   * - rx_data
     - +20.07
     - +0.00
     - +15.21
     - +0.00
     - +11.54
     - +0.00
     - +8.34
     - +0.00
   * - model_rsp_data
     - +27.29
     - +0.00
     - +18.51
     - +0.00
     - +15.45
     - +0.00
     - +9.50
     - +0.00
   * - model_req_data
     - +19.73
     - +0.00
     - +11.18
     - -0.01
     - +16.54
     - +0.00
     - +13.30
     - +0.00
   * - ring_in
     - +24.71
     - +0.00
     - +9.11
     - +0.00
     - +13.48
     - +0.00
     - +3.80
     - +0.00
   * - ring_out
     - +8.29
     - +0.00
     - +1.17
     - +0.00
     - +2.86
     - +0.00
     - +1.78
     - +0.00

The new models read between -0.01 and +0.00 ps of derated flat timing in every
group at SS and FF, and the check printed ``PASS  every port group at SS and FF
within 2.0 ps above derated flat timing: model minus flat from -0.01 (SS
model_req_data* hold) to +0.00 ps (SS trace_in* setup)``. The old models failed
it with ``FAIL  30 of 32 port group checks at SS and FF read more than 2.0 ps
above derated flat timing, up to +27.29 ps (SS model_rsp_data* setup)``. At SS
the setup and hold tables moved by +4.98 to +238.15 ps, the late
clock-to-output tables by +16.92 to +42.31 ps and the early ones by -213.15 to
-8.88 ps (at FF +3.64 to +170.99, +7.91 to +35.51 and -137.43 to -4.57 ps).
The standalone constraints of the same hand-off came within 0.01 ps of the
committed ones in every port group and port at SS, TT and FF in both modes
(37 func and 4 shift groups); at FF, trace_out hold reads +36.81 ps under
both.

The sections below are the record of the first build, on run full-2, and were
not repeated on r1 except where the lines above say so.

Run full-2
----------

The hand-off views of the block were built by ``make handoff`` from the
final routed database of run full-2 (``HANDOFF_RESULTS`` set to the base
variant's results of that run, since the ECO stage has no routed result yet).
Nothing in the flow was run again. The build took 14 min 43 s with at most three
OpenROAD sessions of 4 threads at a time, each below 2 GB. The read-backs
were run again on their own (``make handoff-check``) after the tolerance of
the constraint comparison was set, described below.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
     - Read back with
     - Result
   * - Layout with filler cells
     - courser_spa.gds
     - 117.9 MB
     - KLayout (Python module)
     - one top cell courser_spa, bounding box 198.18 x 239.76 um, equal to the
       DEF die
   * - Routed database
     - courser_spa.odb
     - 165.2 MB
     - not read back (a copy of 6_final.odb)
     -
   * - Abstract
     - courser_spa.lef
     - 224 kB
     - OpenROAD ``read_lef`` after the kit's technology LEF
     - class BLOCK, 198.180 x 239.760 um, 1,434 pins as in the DEF, VDD and VSS
       each with 24 shapes on M8 and 20 on M9, obstructions on M1 to M7
   * - Timing models SS, TT, FF
     - courser_spa_ss.lib, _tt.lib, _ff.lib
     - 1.18 MB each
     - OpenSTA, the block as a cell in a wrapper with the netlist's ports, and
       the standalone func constraints
     - 1,432 pins linked, 12 clock pins with clock tree paths, arcs as in the
       table below, check_setup clean
   * - Netlist
     - courser_spa.v
     - 10.8 MB
     - OpenSTA ``link_design``, with the SPEF and each standalone SDC
     - linked, and the SPEF and both SDC files read without a warning
   * - Netlist with supplies
     - courser_spa_pg.v
     - 21.8 MB
     - not read back
     -
   * - Parasitics
     - courser_spa.spef
     - 141.2 MB
     - OpenSTA, in the two constraint checks at SS
     - read without a warning
   * - Constraints, func and shift
     - courser_spa_func.sdc, courser_spa_shift.sdc
     - 5.8 kB, 3.0 kB
     - OpenSTA on the netlist at SS, against the committed constraints on the
       routed database
     - see below
   * - Pin order
     - courser_spa.pin_order
     - 58 kB
     - not read back
     - 554 ports on the west edge, 272 north, 264 east, 342 south
   * - Clock trees
     - clocks.rst, clock_report_SS.log, clock_report_FF.log, clock_tree.rpt
     - 2 to 5 kB
     - not read back
     - see below

One SPEF serves SS, TT and FF. The kit has one OpenRCX rule set, and the
flow's 6_final.spef of run full-2 differs from the sign-off's SS, TT and FF
SPEF only in the date line.

The GDS is a copy of 6_final.gds. It carries the filler and decap cells but no
metal fill, because the flow's fill step copied the routed database unchanged.
The four SRAM and register file masters are empty cells in it, because the
platform has no layout for them.

The netlist without supplies leaves out the 30 masters without signal pins
(fillers, taps, decaps) and is byte-identical in size to the flow's 6_final.v.
The netlist with supplies keeps every cell.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` gave VDD and VSS on M9 only
(40 shapes), where the grid has its pins, and covered every layer up to M9 and
the threshold implant layers with obstructions. The script therefore writes
both supply pins again from the M8 and M9 straps of the database (24 M8 and
20 M9 straps each) and keeps the obstruction to M1 to M7 over the whole
block. The signal pins are as written, 818 on M4 and 614 on M5.

Timing model
------------

Each corner was written in an OpenROAD session of its own, with the routed
SPEF and the standalone func constraints without ``set_driving_cell``.
``write_timing_model`` gave the supplies as plain input pins, so they are
rewritten as supply pins (``pg_pin``) at the library's nominal voltage
(0.63, 0.70 and 0.77 V).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Arcs
   * - rx_data, rx_ctl, rx_valid
     - rx_clk[0..7]
     - setup and hold on all 272
   * - trace_in
     - core_clk
     - setup and hold on all 272
   * - model_rsp_data, model_rsp_valid, model_req_ready
     - model_clk
     - setup and hold on all 130
   * - ring_in
     - ring_clk
     - setup and hold on all 16
   * - core_rst_n, rx_rst_n, tx_rst_n, model_rst_n, ring_rst_n
     - own domain
     - setup only (the constraints have no hold check on resets)
   * - tx_data, tx_ctl, trace_out, model_req_*, model_rsp_ready, ring_out,
       scan_out
     - own domain
     - clock to output on all 707
   * - scan_in, scan_en, test_mode
     -
     - none (held at 0 in func mode)
   * - model_rsp_last
     -
     - none (not read by the block)

The read-back fails on any other port without its arcs. The worst slacks
of the wrapper under the standalone func constraints were:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk setup
     - core_clk hold
     - tx_clk setup
     - tx_clk hold
   * - SS
     - +72.3 ps (trace_in)
     - +77.0 ps (trace_in)
     - +234.0 ps
     - +203.0 ps
   * - TT
     - +113.8 ps
     - +26.0 ps (trace_out)
     - +340.2 ps
     - +142.6 ps
   * - FF
     - +136.5 ps
     - -18.8 ps (trace_out)
     - +400.2 ps
     - +109.3 ps

The flat netlist at SS under the same constraints reads +45.3 ps of setup
and +53.5 ps of hold on trace_in, and +225.6 ps of setup on tx_data. The
model reads 27 and 23 ps more on trace_in and 8 ps more on tx_data. The gap
is the derate. The same flat timing of eco-1's hand-off netlist and SPEF at SS
with the standalone func constraints, read once as written and once after
``unset_timing_derate``, gave:

.. code-block:: text

   derated    trace_in*  max    46.71
   derated    trace_in*  min    54.92
   derated    tx_data*   max   225.60
   derated    tx_data*   min   197.63
   underated  trace_in*  max    72.51
   underated  trace_in*  min    74.83
   underated  tx_data*   max   244.38
   underated  tx_data*   min   210.03

Without derates the flat trace_in slacks (72.5 and 74.8 ps) are within 0.2
and 2.2 ps of the model's (72.3 and 77.0 ps): write_timing_model builds the
setup and hold arcs without the 5% early and late derates of the block's own
cells and nets, and the top's derates do not reach the inside of a timing
check arc. The output arcs (tx_data) are delay arcs, which the top derates, so
their gap is smaller (8 ps). The integration notes give the margin that the
top must add. The negative hold at FF comes from the standalone
constraints, whose trace_out budget counts from the SS arrival (275.3 ps),
while the core_clk tree is about 100 ps faster at FF.

Standalone constraints
----------------------

The committed constraints count the model stream, trace, ring, scan output
and reset budgets of func mode, and every port budget of shift mode, from the
clock arrival at one register near the mean (``at_mean_arrival``). The timer
takes that register's late arrival for max delays and its early arrival for
min delays. Sign-off reads the constraints in a session of their own for each
corner, and ``at_mean_arrival`` chooses the register again in each, so the
register differs between SS, TT and FF.

The standalone constraints are therefore one file for each mode and corner,
courser_spa_func_ss.sdc to courser_spa_shift_ff.sdc. ``make handoff`` reads the
committed constraints on the routed database with its SPEF in one OpenROAD
session for each mode and corner (scripts/handoff_arrival.tcl) and records the
register that they count from there, with its late and early arrival. In the
file of that corner each of these delays is a plain value. A max delay adds
the register's late arrival and a min delay its early arrival, and output
delays subtract them. A budget given without ``-max`` or ``-min``
(core_rst_n, model_rst_n, ring_rst_n) is written as two lines.
``set_propagated_clock`` is unconditional, since the values assume the built
trees. Every other line is as committed. The generator fails if ``source``,
``at_mean_arrival``, ``mean_clock_arrival`` or a file path remains.
courser_spa_func.sdc and courser_spa_shift.sdc are copies of the SS files
under their earlier names. Plain values serve a top without the sign-off
command's procedures, and they can be read on the timing models, which have
no register pins.

Run ``handoff-r6a`` is ``make handoff`` on the final results of the base route
of run r6a (build/flow/results/asap7/courser_spa/base), since its ECO stage had
no routed result yet. Its arrival, constraint and check targets ran again once
the files were split by corner. The committed constraints counted from these
arrivals, in ps, late and early:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - TT
     - FF
   * - func
     - core_clk
     - 275.80, 237.79
     - 225.97, 191.25
     - 197.52, 171.42
   * - func
     - model_clk
     - 171.52, 149.59
     - 135.12, 117.93
     - 116.85, 102.09
   * - func
     - ring_clk
     - 77.47, 66.20
     - 58.14, 49.83
     - 48.65, 41.84
   * - shift
     - scan_clk
     - 251.96, 216.53
     - 204.59, 176.41
     - 177.91, 154.95

For example, trace_out has ``-max 124.2`` (400 - 275.80) and ``-min -237.79``
in courser_spa_func_ss.sdc, and ``-max 202.48`` and ``-min -171.42`` in
courser_spa_func_ff.sdc. For core_clk the three registers are
``u_link_tx.build_body[77]`` at SS, ``u_tx_fifo.g_entry[6].word[100]`` at TT
and ``g_lane[6].u_lane_rx.u_buffer.rd_index[0]`` at FF. At FF the late arrival
of the SS register is 4.8 ps earlier than that of the FF register.

The first pass of run handoff-r6a tried one file for each mode that names one
register for all corners with ``-reference_pin``. The register whose late and
early arrivals came nearest those of the three registers above was still
1.71 ps off for core_clk and 2.56 ps for scan_clk. The check failed at every
corner in func mode (trace_in and trace_out hold 1.71 ps off at SS) and at FF
in shift mode (scan_in and scan_out setup 2.57 ps off). The Liberty read-back
could not read that file on the timing models.

The check reads each standalone file into OpenSTA on the written netlist with
the SPEF at the file's corner, one corner a session. It compares the worst
setup and hold slack of each port group, and the slack through each port, with
those of the committed constraints on the routed database at the same corner.
Each must agree within 1 ps (``HANDOFF_TOLERANCE``). check_setup must give the
same findings, the same ports must be timed in both, and a warning while
reading the file fails the check. In run handoff-r6a all six files passed.
The largest difference was 0.01 ps in every mode and corner, for a port group's
worst slack and for a single port alike, which is the rounding of the values.

Until run handoff-r6a each mode had one file, in which each of these delays
counted from the mean late and early arrival over every register clock pin of
the clock at SS (macros left out). ``handoff_sdc.py --numeric`` still writes
that form, and the timing models are still written with it. It is right at SS
only. At FF the core_clk tree is about 80 ps faster, and the func file of
full-2 gave -18.8 ps of hold on trace_out at FF (see *Timing model*). On run
full-2 the means were:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Registers
     - Late (ps)
     - Early (ps)
     - Midway (ps)
     - mean_clock_arrival (ps)
   * - func
     - core_clk
     - 11,779
     - 322.38
     - 275.34
     - 298.86
     - 298.86
   * - func
     - model_clk
     - 85
     - 194.72
     - 169.49
     - 182.11
     - 181.86
   * - func
     - ring_clk
     - 73
     - 71.80
     - 60.97
     - 66.39
     - 66.45
   * - shift
     - scan_clk
     - 9,040
     - 288.58
     - 248.54
     - 268.56
     - 268.44

In that form trace_in had ``-max 812.38`` (490 + 322.38) and ``-min 275.34``,
and trace_out had ``-max 77.62`` (400 - 322.38) and ``-min -275.34``. The check
then read each file at SS only and allowed 10 ps. check_setup gave the same
findings (func clean, and in shift the 6,864 endpoints that the shift
exceptions leave untimed in both), and the same ports were timed in both.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports compared
     - Largest difference
     - Where
   * - func
     - 1,420
     - 1.92 ps
     - model streams (model_clk has 85 registers), 1.46 ps on trace, 0.06
       ps on ring, 0.0 on the lane ports
   * - shift
     - 1,420
     - 5.8 ps
     - scan_in and scan_out, the only ports timed in shift

The differences came from the single register of the committed constraints,
whose own spread between early and late arrival is not the mean spread. A form
before that, in which both max and min counted from the midway arrival, was off
by 25.0 ps on the trace ports and was dropped.

Clock trees
-----------

Insertion is the earliest and latest arrival of the rising edge at the sinks
(register, latch and macro clock pins), from scripts/clock_report.tcl on the
extracted database. Levels count the buffers and inverters from the port to
each sink. The tree builder's dummy loads (inverters with a floating output)
are counted apart.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
     - Levels
     - Buffers
     - Clock gates
   * - core_clk
     - 11,786
     - 261.6 to 358.2
     - 96.6
     - 178.7 to 260.0
     - 81.3
     - 6 to 9
     - 783
     - 18
   * - rx_clk_0 to rx_clk_7
     - 409 each
     - 141.6 to 170.1
     - 5.7 to 27.3
     - 92.5 to 111.7
     - 8.8 to 13.5
     - 4 to 6
     - 65 or 66 each
     - 10 each
   * - tx_clk
     - 579
     - 137.4 to 158.0
     - 20.7
     - 91.8 to 111.7
     - 19.9
     - 4
     - 37
     - 0
   * - model_clk
     - 87
     - 185.9 to 216.0
     - 30.1
     - 126.4 to 141.3
     - 14.8
     - 5 to 6
     - 23
     - 2
   * - ring_clk
     - 73
     - 70.8 to 72.8
     - 2.0
     - 45.2 to 47.5
     - 2.3
     - 2
     - 9
     - 0

clocks.rst in the build gives each lane clock on its own row. The clock
report's own verdict (core_clk over its skew and insertion limits) does not
stop the hand-off, but a report that does not reach its verdict does.

Not checked
-----------

The database copy, the netlist with supplies, the pin order file and the
clock reports were not read back. The SPEF was read only at SS. The timing
models were read with the func constraints only, since they were written in
func mode. The shift constraints refer to scan flops, clock gates, reset
synchronizers and memories inside the block, which the model does not have.
The standalone budgets are exact at SS only. The GDS was checked for its top
cell and extent, not for its layers against the database.

Rebuilt from run eco-1
----------------------

``make handoff`` ran again, with its default source, on the database of the ECO
stage of run eco-1 (run full-2's routed block with 57 threshold voltage swaps),
in a clean clone of commit 8b0dd78. It finished with exit 0 in 14 min 54 s, and
every read-back above passed again: the Liberty of SS, TT and FF with the func
SDC, the LEF, the GDS, and both standalone SDCs against the committed
constraints within 10 ps. The port budgets came out as on full-2 (core_clk late
and early mean arrival 322.38 and 275.34 ps at SS), since the ECO left the clock
trees as they were.

Release 1.3, run r12
--------------------

Run ``handoff-r12`` is ``make handoff HANDOFF_JOBS=2`` of commit c6848e0 (with
HANDOFF_RESULTS set to r12's clone) on release run r12's final database,
beside r12's sign-off run. It finished in 34 min 41 s, and every step passed:
the views, the arrivals and port slacks of both modes at SS, TT and FF, the
timing models and their derated port slacks at SS, TT and FF, the standalone
SDC of each mode and corner within 1.0 ps of the committed constraints, and
the LEF and GDS read-backs (GDS: 229 cells, the four memory masters empty).
Run ``handoff-flat-r12`` is ``make handoff-flat`` on those views: every port
group at SS and FF within 2.0 ps above derated flat timing, model minus flat
from -0.01 ps (FF ``ring_in*`` setup) to +0.01 ps (SS ``trace_out*`` hold), in
1 min 44 s. ``make handoff-flat-bad`` was not run on r12's views.

Release 1.4, run r14
--------------------

The views were built twice in run r14's clone, at commits ab8b8e7 and 6c410bf.
``handoff-r14-pre`` is ``make handoff HANDOFF_JOBS=2`` on the final database of
r14's first pass, beside its own checks and sign-off run, before ``make
eco-drc`` routed three nets again: it finished in 34 min 51 s with all 27 steps
passed. ``handoff-flat-r14-pre`` (``make handoff-flat``) on those views put every
port group at SS and FF within 2.0 ps above derated flat timing, model minus
flat +0.00 ps in every group, and ``handoff-flat-bad-r14-pre`` (``make
handoff-flat-bad``) failed as it must: with the models written again without
the derate, 30 of the 32 port group checks read more than 2.0 ps above derated
flat timing, up to +140.93 ps (FF ``model_req_data*`` hold).

Run ``handoff-r14`` is ``make handoff HANDOFF_JOBS=1`` on the final database of
release 1.4, after ``make eco-drc``, beside the second sign-off run. It finished in 1 h 10 min 18 s,
and all 27 steps passed: the views, the arrivals and port slacks of both modes
at SS, TT and FF, the timing models and their derated port slacks at SS, TT and
FF, the standalone SDC of each mode and corner within 1.0 ps of the committed
constraints, and the LEF and GDS read-backs (GDS: 229 cells, the four memory
masters empty).
Run ``handoff-flat-r14`` is ``make handoff-flat`` on those views: every port group at SS and FF within
2.0 ps above derated flat timing, model minus flat from -0.01 ps (FF
``tx_data*`` setup) to +0.00 ps (SS ``trace_in*`` setup).
trace_out hold at FF reads -33.87 ps in the model and in derated flat timing
alike on both sets of views (-35.62 ps on r12), from the standalone budget
that counts from the SS arrival, as above. ``make handoff-flat-bad`` was not run
again on the release views.

Release 1.5, run r15
--------------------

Run ``handoff-r15`` is ``make handoff HANDOFF_JOBS=2`` in run r15's clone at
commit 48b7515, on the final database of release 1.5, started by a script once
the own checks of ``make signoff`` had begun and run beside its sign-off run.
It finished in 59 min 17 s, and all 27 steps passed: the views, the arrivals
and port slacks of both modes at SS, TT and FF, the timing models and their
derated port slacks at SS, TT and FF, the standalone SDC of each mode and
corner within 1.0 ps of the committed constraints, and the LEF and GDS
read-backs (GDS: 242 cells, the four memory masters empty). Run
``handoff-flat-r15`` is ``make handoff-flat`` on those views: every port group
at SS and FF within 2.0 ps above derated flat timing, model minus flat from
-0.01 ps (FF ``model_rsp_data*`` setup) to +0.00 ps (SS ``trace_in*`` setup).
trace_out hold at FF reads -30.28 ps in the model and in derated flat timing
alike, from the standalone budget that counts from the SS arrival, as above.
``handoff-flat-bad-r15`` (``make handoff-flat-bad``) failed as it must: with
the models written again without the derate, 30 of the 32 port group checks
read more than 2.0 ps above derated flat timing, up to +27.87 ps (SS
``model_rsp_data*`` setup).
