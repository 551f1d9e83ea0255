Flow timing against sign-off on run full-2
==========================================

On run full-2 the flow read +40.0 ps of setup at global route, and sign-off read
-54.7 ps at SS on the extracted block. Hold read +18 ps in the flow and +0.1 ps
at FF in sign-off. The question was whether the flow's timing itself differs
from sign-off's, or only its parasitics before routing.

``make flow-timing`` (scripts/flow_timing.tcl) times a routed database in the
flow's own OpenROAD, one session for each mode and corner: the Liberty of that
corner alone (LVT, RVT and SLVT cells and the four memories), the SPEF beside
the database, and the mode's constraints from constraints/ with the clock tree
marked as built. It was run on run full-2's final database and its
``6_final.spef``, which the flow extracted in its final report step.

The flow's ``6_final.spef`` and sign-off's ``parasitics/SS.spef``, ``TT.spef``
and ``FF.spef`` of run full-2 are the same file apart from the date line
(``diff`` exit 0): both come from OpenRCX with the kit's one rule set, and
sign-off uses one extraction for all three corners.

.. list-table:: Worst slack in ps, run full-2 final database
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - func
     - SS
     - -54.7 (4 endpoints, -67.7 total)
     - -54.7
     - 32.1
     - 32.1
   * - func
     - TT
     - 153.4
     - 153.4
     - 14.1
     - 14.1
   * - func
     - FF
     - 211.6
     - 211.6
     - 0.1
     - 0.1
   * - shift
     - SS
     - 4253.5
     - 4253.5
     - 32.1
     - 32.1
   * - shift
     - TT
     - 4341.5
     - 4341.5
     - 14.1
     - 14.1
   * - shift
     - FF
     - 4394.3
     - 4394.3
     - 0.1
     - 0.1

Sign-off's figures are its ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` in run full-2's report. The worst clock pin slew
at TT also agrees: 61.4 ps at ``u_link_tx.fifo_wr_data[3]`` in both.

Every figure agrees to the 0.1 ps printed. The flow's timing setup is therefore
the sign-off's, and the gap of run full-2 lies entirely in the parasitics that
the flow repaired against before routing: placement and global route estimates
against extraction. On the failing path that gap was about 95 ps, on nets where
x1 gates drive 16 and 25 fF of routed wire.

Consequences for the flow
-------------------------

Repair on the routed block against this extraction sees what sign-off sees, so
the post-route ECO stage (flow/eco.tcl) repairs setup and hold there rather
than with wider margins before routing. Its setup margin is 20 ps and its hold
margin 5 ps: the timing agrees exactly, and the margins cover only the change
of parasitics on the nets that the ECO itself reroutes. The ECO stage's first
round on run full-2's database read -54.69 ps of setup and -0.02 ps of hold
before repair, with the flow's constraints (scan_en and test_mode free, so
shift paths are timed for hold as well) and both corners in one session.

Not checked here: the margins before routing (40 ps of setup and 18 ps of hold
at the clock tree stage and global route) were not revisited in this run.

Release run r1
--------------

``make flow-timing`` on run r1's final database (the eco variant, with its
``6_final.spef``), 57 s for the six sessions side by side:

.. list-table:: Worst slack in ps, run r1 final database
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - func
     - SS
     - 5.9
     - 5.9
     - 16.1
     - 16.1
   * - func
     - TT
     - 143.5
     - 143.5
     - 11.2
     - 11.2
   * - func
     - FF
     - 201.4
     - 201.4
     - 0.4
     - 0.4
   * - shift
     - SS
     - 4,268.2
     - 4,275.2
     - 22.2
     - 22.2
   * - shift
     - TT
     - 4,352.8
     - 4,359.3
     - 11.2
     - 11.2
   * - shift
     - FF
     - 4,401.7
     - 4,407.7
     - 4.2
     - 4.2

Func mode and shift hold agree to 0.1 ps at every corner. Shift setup read 6
to 7 ps lower in the flow than in sign-off, on paths with more than 4 ns of
slack; the cause and its fix follow in the next section.

Shift setup: clock gates with SE held at 1
------------------------------------------

Cause. Shift mode holds ``scan_en`` at 1 by case analysis, and with it the SE
input of every clock gate. The kit's ICG cells give their CLK to GCLK arcs the
condition ``when : "(ENA) + (!ENA * SE)"``, which OpenSTA does not resolve with
ENA free, so it drops those arcs and the registers behind every clock gate get
no scan_clk arrival. In a shift session at SS on run r1's final database with
the kit's Liberty files, 9,044 register clock pins had a scan_clk arrival
(``::clock_arrival::latencies`` of the sign-off command's SDC helper, macros
left out); the same session with the copies below had 15,780, the count of
clock pins that sign-off's clock slew check reads. The shift constraints place
the port budgets at the register nearest the mean arrival
(``at_mean_arrival``), and the mean over the registers that are not gated is
later: the flow chose ``u_trace_pipe.stage[75]$_DFF_P_/CLK`` at 279.7 ps, and
sign-off, which reads its own copies of the SEQ libraries without that
condition, chose ``u_trace_pipe.trace_out[192]$_DFF_P_/CLK`` at 271.6 ps. The
worst path, ``scan_in[6]`` to ``g_lane[6].u_lane_rx.u_buffer.wr_index[2]``, is
the same in both; its input delay started 8.1 ps later in the flow (4,267.1
against 4,275.2 ps).

Fix. scripts/icg_liberty.tcl reads each SEQ library through a run-time copy
under build/icg_liberty without that one condition line, and stops with an
error on a SEQ library that has none. ``make flow-timing``, ``make
hold-buffers`` and the hand-off scripts (scripts/handoff_corner.tcl) read their
Liberty through it. The kit's files are not changed. Func mode sets SE to 0, so
the condition reduces to ENA, and nothing changes there.

``make flow-timing``'s shift sessions again on run r1's final database (the
eco variant and its ``6_final.spef``), with the copies (run
``flow-timing-icg-1``):

.. list-table:: Shift mode, worst slack in ps, run r1 final database
   :header-rows: 1

   * - Corner
     - Setup, flow before
     - Setup, flow with the copies
     - Setup, sign-off
     - Hold, flow with the copies
     - Hold, sign-off
   * - SS
     - 4,268.2
     - 4,275.2
     - 4,275.2
     - 22.2
     - 22.2
   * - TT
     - 4,352.8
     - 4,359.3
     - 4,359.3
     - 11.2
     - 11.2
   * - FF
     - 4,401.7
     - 4,407.7
     - 4,407.7
     - 4.2
     - 4.2

Shift setup now equals sign-off's at every corner. The record *Hold buffers of
run full-2* was made before this fix: its shift sessions did not time the 4,068
SI pins behind clock gates, and it was not run again. The flow's own repair is
not affected: its constraints leave ``scan_en`` free, so the gates' arcs stand.
