Own checks on bad input
=======================

Each check that the project writes was run once on an input made to break it,
and failed as it must.

The floorplan and scan check (``make check-floorplan-bad``) turns one receive
buffer to MY and moves it 20 um west into the link band, in a copy of the placed
database under build/check_bad. The check then read::

    FAIL  u_vl_buffer.g_lane\[0\].u_ram.u_macro is MY, R0 planned
    FAIL  3270 cells inside the 2 um macro halos

Its line on lockup latches behind a first synchronizer stage was run on the
placed database of run full-1, whose scan stitch had ended a model_clk segment on
the response FIFO's read pointer synchronizer. It read::

    FAIL  1 lockup latches behind a first synchronizer stage {u_model_bridge.u_rsp_fifo.u_rd_ptr_sync.meta\[6\]$_DFF_P_}

On the placed database of the CI dry run of commit 7e77e41, which has the fixed
stitch, the same line read ``pass  0 lockup latches behind a first synchronizer
stage``.

The placement check of the CI flow (``flow/ci_checks.tcl``) was run on the
placed database with a copy of the func constraints that names a port the
design does not have (``trace_input_missing``). It exited with status 2 and
read::

    [WARNING STA-0366] port 'trace_input_missing' not found.
    FAIL  1 names in the SDC match nothing
    1 checks failed

The Murphi models are held the same way by ``make model-variants``, in which
each of the seven rules as first written must give a counterexample.

The four-state reset simulation (``make four-state-bad``, also in CI) removes the
reset of the transmit FIFO's read pointer in its copy of the RTL. The check then
read::

    130.000 ns: tx_ctl = xxxxxxxx
    3129 output samples after reset, 1321 with X or Z
    FOUR-STATE FAIL

The scan shift simulation (``make scan-shift-bad``) swaps the SI nets of the
flops a third and two thirds of the way down chain 5 in its netlist. On the
trial clock tree database it read::

    chain 5: FAIL, expected 982 flops with parity 0, the pattern comes out after 655 cycles with parity 1
    SCAN-SHIFT FAIL: 1 of 16 chains do not shift

With ``scan_in[3]`` disconnected in a scratch copy of the database it stopped
before simulation with ``SCAN-SHIFT FAIL: chain 3 broken in the netlist``.

The same simulation forces random values onto the D inputs inside the 15,745
scan flip-flops, the outputs of the 24 synchronizer flip-flops and the read data
of the 13 memories in every shift cycle. Its bad input (``make
scan-shift-exceptions-bad``, run ``scan-shift-exceptions-bad-r6a``) holds
``scan_en`` at 0 for the rising edge after cycle 1017 of 2034. On the routed
database of run r6a, before the ECO stage (6_0_routed.odb), it read::

    chain 0: FAIL, 507 of 1049 bits wrong, first bit 34, the pattern never comes out
    SCAN-SHIFT FAIL: 16 of 16 chains do not shift

On the final database of release run r6 (run ``scan-shift-exceptions-bad-r6``)
it read the same two lines, where the check itself passed in r6's own checks
with every one of those signals disturbed in each of 2,034 shift cycles.

The ECO stage's check on the router's violation count (flow/eco_route.tcl) ran
in ``make eco-route-trial`` on the flow's gcd example, whose incremental route
was stopped after two iterations. It read (run ``eco-trial-2``)::

    [INFO DRT-0199]   Number of violations = 9.
    Error: eco_route.tcl, 60 the incremental route left 9 violations (.../6_0_eco_route_incremental.rpt)

The same check, written into flow/eco.tcl before the stage was split, read 3,457
violations from run ``full-4``'s ECO report and failed (see *Full pass full-4*).

The reports of ``make reports-bad`` ran on the trial databases:

.. list-table::
   :header-rows: 1

   * - Report
     - Bad input
     - Result
   * - Clock skew and insertion
     - the placed database, before any clock tree
     - ``core_clk insertion 18217.5 ps FAIL``, 22 of 24 items fail
   * - Gray pointer spread and delay
     - bit 0 of the transmit FIFO write pointer's first synchronizer stage moved
       to the far corner of the core
     - ``u_tx_fifo.u_wr_gray_sync`` spread 474.3 ps and delay 570.5 ps, FAIL
   * - SLVT share
     - every LVT and RVT cell swapped to its SLVT twin
     - 100.00%, FAIL
   * - Outline and utilization
     - the top quarter of the core rows removed
     - aspect 0.909 and utilization 70.56%, both FAIL

Each report also fails, with a non-zero exit, on an unset or missing database,
an unknown corner, a routed database without its SPEF, and a missing Liberty
file.

The bump-site feed points (``scripts/power_sources.tcl``) written from the
global route database of run ``pass-1`` equal the committed
signoff/power_sources.toml. Against a copy of that file with one VDD point moved
by 1 um, the comparison of ``make power-sources`` read
``differ: byte 121, line 4`` and exited with status 1.

The floorplan and scan check of commit 0b591b0, which follows a chain through up
to 16 buffers, passes every line on the placed database of that commit and, on
the same database with one virtual lane buffer turned and pushed into the link
band (``make check-floorplan-bad``), fails with ``u_vl_buffer.g_lane\[0\].u_ram.u_macro
is MY, R0 planned`` and ``3091 cells inside the 2 um macro halos``.

The integration table reader (``make integration-tables``,
scripts/integration_tables.tcl) exits with status 1 on an unset ``ODB``
(``ODB is not set``), on a missing file (``cannot read ...``) and on run r1's
first floorplan database, which has no pin shapes yet (``core_clk has 0 pin
shapes, 1 expected``).

The timing model against flat timing comparison (``make handoff-flat``) stops
with status 2 and prints no table on a hand-off folder without its SPEF
(``FAIL  cannot read .../courser_spa.spef``). Its flat timing script exits with
status 1 on an empty SPEF (a syntax error at line 1) and on a port group with
no timed path (``FAIL  scan_out* has no timed setup path at SS derated``).

Its bound, at most 2.0 ps of model slack above derated flat timing in each port
group at SS and FF, was run by ``make handoff-flat-bad``, which writes the SS
and FF models without the derate (``HANDOFF_MODEL_DERATE=0``) into a folder of
their own and reads them in one view, with the top's derate on their cell. On
the base route of run r6a (run ``handoff-flat-bad-r6a``) it printed the table
and read::

    FAIL  30 of 32 port group checks at SS and FF read more than 2.0 ps above derated flat timing, up to +27.26 ps (SS model_rsp_data* setup)

The same comparison also fails with status 1 on a port group or corner missing
from the logs (``FAIL  no model derated slack of ring_out* hold at FF``) and on
an unparsed slack line.

The hand-off's check of the standalone constraints against the committed ones
(``make handoff-check-sdc-bad``) writes a func file in the earlier form, with
every budget counted from the mean arrivals at SS (``handoff_sdc.py
--numeric``), and checks it at FF. On the base route of run r6a (run
``handoff-sdc-bad-r6a``) it read::

    FAIL  25 port groups and 1677 ports differ by more than 1.0 ps from the committed constraints at FF

There trace_out hold read -30.16 ps, where the committed constraints give
+35.35 ps.

The Liberty copy for shift timing (scripts/icg_liberty.tcl) stops with an error
on a library that has no clock gate condition to drop: given the kit's
``fakeram_256x128.lib``, it printed ``icg_liberty: no clock gate condition
found in .../fakeram_256x128.lib``.

ECO 1's comparison with the released block (``make eco1-compare-bad``) leaves
the first changed net out of the list of nets that may have new wiring. On
eco1-dev-5's database (run ``eco1-compare-bad-1``) it read::

    FAIL 1 nets with new wiring that are neither changed nor neighbours, e.g. ['_000087_']

ECO 1's bench items (``make eco1-test``) run on the frozen RTL as well as on
the patched copy, and the check requires the frozen RTL to fail on the new
items themselves: on the frozen RTL they read ``BENCH FAIL at 16367.900 ns:
REPLAY_TIMEOUT after a write of 1 (register 02) reads 0001, expected 0010``
(run ``eco1-test-1``, and in CI run ``ci-23``).

The four-state check with ``FOUR_STATE_RTL`` pointing at a missing folder
stops with awk's ``cannot open`` and a non-zero status (tried by hand, no run
name).
