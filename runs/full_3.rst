Full pass full-3 (interrupted)
==============================

Run ``full-3`` was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 2e2dd09 (RTL of commit da615a9): the first full pass with the core_clk
tree of commit 8b0dd78 and the hold margin of 8 ps. It ran with 8 threads up to
global routing and 12 from detailed routing on. At the start of the ECO stage it
was stopped, the clone was moved to commit 6322f86 (the ECO's hold repair by
threshold voltage swaps, commit 7ee04c6, and report scripts; nothing before the
ECO stage changed) and ``make signoff`` was started again, which went on from the
ECO stage. The machine was shut down during the ECO's detailed routing, and
nothing of the run after that survives: it has no sign-off verdict, and its
figures below are those that its log printed before the stop.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to detailed placement
     - 3 min 51 s synthesis, 9 min 1 s global placement
     - identical databases (checksum) to full-2's
   * - Clock trees, repair
     - 10 min 9 s
     - 1,939 hold buffers at the 8 ps margin (8,956 at 18 ps in full-2); the
       database equals that of run ``grt-5`` (checksum)
   * - Global route, repair
     - 24 min 39 s
     - 316 more hold buffers (581 in full-2); the database equals ``grt-5``'s
       (checksum)
   * - Detailed route
     - 2 h 2 min 57 s
     - 24,609 violations after the first iteration, 1,597 after the third,
       none at the end; peak 36.2 GB at 12 threads (37.5 GB in full-2)
   * - Fill, final report with extraction, GDS
     - 5 min 40 s
     -
   * - Base flow, synthesis to GDS
     - 3 h 4 min 7 s
     -
   * - ECO stage, repair
     - about 4 min
     - worst hold below 0 before repair; 202 threshold voltage swaps left 142
       endpoints under the 5 ps margin and worst hold at -10.35 ps on 44
       endpoints; ``repair_timing -hold`` then added 43 hold buffers (flow
       figures after repair: hold +5.01 ps, setup +19.18 ps); 45 cells added,
       1,160 nets to route again
   * - ECO stage, detailed route
     - not finished
     - the machine was shut down in pin access or the first iteration

What it showed
--------------

- With the hold margin at 8 ps, hold moved from global route to the routed and
  extracted block by more than the ECO's threshold voltage swaps could take
  back: 44 endpoints were still below 0 ps after 202 swaps, so the ECO's hold
  buffers, and with them a detailed route of the whole block, are needed on this
  flow. On full-2, at 18 ps, the routed hold drift had a median of -0.74 ps and
  a worst of -31.7 ps, mostly at D pins in u_tx_fifo and u_link_tx.
- Its base flow repeats exactly at the pinned thread counts: each stage's
  database through global route has the checksum of the earlier runs on the same
  inputs.

Run ``full-4`` is the same flow, begun again on a clean clone of commit 6322f86.
