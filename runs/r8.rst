Layout runs r8 and r9 of the repaired RTL
=========================================

Run ``r8`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
9ec7bf8 beside a copy of the locked limits, started at 20:26 UTC on
2026-12-24. Synthesis, floorplan, placement and clock trees ran as in r6
(placement and clock trees done at 20:52). Global routing did not converge and
the run was stopped at 22:06, about 74 minutes into the global route stage (r6 took
39 min for the whole stage, repair included).

Global route
------------

After pin access the global router ran 30 congestion iterations, dropped the
tree builder's double-spacing rule from one clock net, and ran 30 more, six
times over. Each round it dropped the rule from a net elsewhere (transmit FIFO
entry clocks, the core_clk trunk), while one gcell among lane 1's clock buffers
kept its overflow:

::

   violation type: Horizontal congestion
           srcs: net:clknet_1_1__leaf_rx_clk_1_ net:g_lane\[1\].u_lane_rx.u_buffer.g_entry\[1\].entry_clk
           comment: capacity:12 usage:201 overflow:189
           bbox = (14.8200, 39.3300) - (15.3900, 39.9000) on Layer -

In the clock tree database, in a 4 by 3.5 um window around that gcell, stand
17 BUFx24 clock buffers (the root buffers of lane 1's ten entry clock trees,
three of their second-level buffers, the three buffers of the ``rx_clk[1]``
tree and one ``core_clk`` buffer), two of the lane's clock gates and a
CKINVDCx6p67 load. The nets between these buffers carry the
tree builder's rule and, as clock nets that drive clock buffers or gates, are
held to M6 and M7.

Probes on r8's clock tree database, each a global route alone
(/var/cache scripts, not kept in the repository, 4 to 8 threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Pin access
     - Clock nets
     - Tree builder's rule
     - Result
   * - ``grt-probe-1``
     - no
     - M6-M7
     - kept
     - no overflow after 10 iterations
   * - ``grt-probe-2``
     - yes
     - M6-M7
     - kept
     - single gcells with usage 200 against a capacity of 13 (core_clk root,
       a transmit FIFO entry clock) after 42 iterations; stopped
   * - ``grt-probe-2b``
     - yes
     - M4-M7
     - kept
     - no overflow after 10 iterations, 1 min 34 s
   * - ``grt-probe-3``
     - yes
     - M6-M7
     - taken off 262 nets, the core_clk trunk's own rule kept
     - no overflow after 11 iterations, 1 min 13 s

The overflow thus needs the access points, the M6 and M7 range and the wide
rule together. M4 and M5 for the clock nets would bring back the long trunk
detour of run r1 (see *Where routing adds core_clk skew*), so commit 7f26d6b
takes the tree builder's rule off its nets in flow/cts_post.tcl and keeps the
layers and the trunk's rule.

Run r9
------

Run ``r9`` is ``make signoff SIGNOFF_FLAGS=--record`` of commit 7f26d6b in r8's
clone, started at 22:29:51 with r8's clock tree and later stages deleted.
Synthesis, floorplan and placement were r8's, whose inputs (RTL, constraints,
flow settings up to placement) are the same at both commits, and were not
run again.

Clock trees took the rule off 262 nets ("tree builder's rule taken off 262 clock
nets"). The global route stage took 15 min 40 s against r6's 39 min: the first
global route ended without overflow after 10 congestion iterations (204 s),
and no rule was dropped. Its repair inserted 169 buffers for slew and
capacitance, then resized 175 instances and added 8 buffers for setup (the
repair's own worst slack at the end +41.4 ps, with its 40 ps margin) and 130 hold
buffers (worst hold -10.7 ps before, +8.0 ps after, at its 8 ps margin).
Detailed routing started at about 22:54.

Detailed routing took 59 min 17 s (the router's own 53 min 1 s, peak 35.5
GB at 12 threads) and ended clean: 24,178, 2,855, 1,818, 70, 7, 6, 6 and 0
violations by iteration (r6: 24,160, 2,631, 1,722, 43, 9, 7, 6, 6, 0). The
flow's repair stage on the extracted routed block (flow/eco.tcl) read a worst
setup slack of -13.2 ps and a worst hold slack of -21.8 ps before repair; 11
threshold voltage swaps for setup, 40 for hold and 10 hold buffers brought them
to +9.1 ps and +5.0 ps (13 cells added, 26 nets to route again), and its full
route of the block started at about 00:05 on 2026-12-25. The run was still in
that route when the session ended, and stopping ended it: no final database,
own checks or sign-off verdict exist for r9. Its routed base database and logs
are in r8's clone under /var/cache, outside the repository.
