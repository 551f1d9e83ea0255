ECO routing in sessions of their own
===================================

What failed
-----------

The ECO stage's detailed routing had not ended clean on any run of the full
block. On run ``full-4`` (see *Full pass full-4*) the stage routed three times in
one OpenROAD session: the first attempt stopped on DRT-1231 (a pin without an
access point), the second on DRT-1231 at three more pins, and the third ran to
its last iteration with the router's count at::

    6,729, 8,266, 4,245, 4,159, 3,458, then 3,457 for 60 iterations

The flow's own first detailed route of the same block had ended clean in its
seventh iteration (24,609, 2,634, 1,597, 37, 8, 8, 0).

Diagnosis
---------

The difference between the two is that the ECO's routes after the first ran in
a session in which ``detailed_route`` had already run. ``make eco-route-trial``
(flow/eco_route_trial.mk) repeats this on the flow's own gcd example for ASAP7:
the example's final database, fillers out, with the wires of 143 of its 441
signal nets destroyed. Run ``eco-trial-2`` (commit 8249133, 2 threads, 5 min
27 s) read, in the router's count after each iteration (``eco-trial-1``, commit
57e88e9, without the third row, read the same counts):

.. list-table::
   :header-rows: 1

   * - Route
     - Session
     - Violations by iteration
     - End
   * - incremental, at most 2 iterations (flow/eco_route.tcl)
     - its own
     - 62, 7, 9
     - stage stops: "the incremental route left 9 violations"
   * - incremental, at most 64 iterations (flow/eco_route.tcl)
     - its own
     - 62, 7, 9, 1, 1, 0
     - clean in 70 s
   * - full, every signal wire destroyed (flow/eco_route.tcl)
     - its own
     - 63, 9, 8, 0
     - clean in 34 s
   * - the same two, one after the other (flow/trial/same_session.tcl)
     - one
     - first 62, 7; second 70, 16, 15, then 7 at every count to its last
       iteration (the 60th)
     - 7 violations left

So the router, called a second time in one
session, keeps violations that the first call left; it does not repair them in
any later iteration. Run ``full-4``'s ECO held at 3,457 in this way. Why the
router does so was not traced in its source.

Fix
---

Commit f618efd splits the ECO stage into sessions, each with at most one
detailed route:

- flow/eco.tcl repairs, legalizes the new and resized cells, destroys the
  wires of the nets whose pins changed, closes the incremental global route and
  writes 6_0_eco_placed.odb;
- flow/eco_route.tcl routes it once, incrementally (``ECO_ROUTE_ITERATIONS``,
  16), and writes 6_0_eco_routed.odb only when the router's count is zero. Make
  runs it again in full mode, which destroys every signal wire and routes the
  block from its global route guides as the flow's first route did, when the
  incremental route stops or leaves violations; a full route that leaves any
  stops the stage;
- flow/eco_finish.tcl repairs antennas (with its one route of their nets),
  renames the lane trees' objects, fills and writes 6_1_fill.odb.

The count is read from the router's report, or from the last "Number of
violations" line of its log when no report was written; with neither, the stage
stops. The 1 um ring of neighbours whose wires full-4's ECO also destroyed is
dropped. The incremental route's failure on the trial's database is this
check's bad input (see *Own checks on bad input*).

The full block's ECO under this scheme is run ``r1`` (see runs).

Pins without an access point
----------------------------

In run r1 the incremental route stopped 14.5 min in, during its first
iteration, with::

    [ERROR DRT-1231] Pin u_tx_fifo.g_entry\[0\].word\[191\]$_DFF_P_/SE does not have access point

on a net that the repair had not touched, as in full-4. Commit 6f2e820 keeps a
list of such pins; the next incremental route destroys the wires of their nets
as well and routes them with the changed ones. Run ``eco-access-1`` ran that
second route on r1's 6_0_eco_placed.odb at 8 threads with the pin above listed
(``wires of 1 nets destroyed at 1 pins that had no access point: net15844``,
778 nets without wires). It passed the pin, but each iteration took as long as
one of a full route:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after it
   * - 0
     - 19 min 54 s
     - 2,298
   * - 1
     - 19 min 20 s
     - 766
   * - 2
     - stopped at 1 min
     - two new pins without access point

At the start of the third iteration the router reported
``g_lane\[0\].u_lane_rx.u_buffer.g_entry\[4\].word\[12\]$_DFF_P_/D`` and
``u_tx_fifo.g_entry\[12\].word\[68\]$_DFF_P_/SE``. The run was stopped there, 45
min in, to free the memory for the release run's detailed route, so the third
iteration's own end was not seen; in r1 the router stopped at the end of the
iteration in which it reported such a pin. The full route of r1's ECO took 49
min at 12 threads to zero violations. The incremental route is therefore off
(``ECO_ROUTE_ATTEMPTS`` 0, commit 3fe90c2) and every ECO that needs routing
routes the whole block again. The list and the retry stay in flow/eco_route.tcl
for ECOs small enough to avoid the pins.
