Trim round after the ECO's reroute
==================================

Run r1's ECO repaired the block against the first route's parasitics and then
routed the whole block again (*Release run r1*). The new route moved its figures:
setup at SS from +19.2 ps in the ECO's own session to +5.9 ps in sign-off, and
hold at FF from +5.0 ps to +0.4 ps. Nothing timed the rerouted block again
before sign-off.

The trim round (``make eco-trim``, commit fde2b32, now the last step of ``make
eco``) runs flow/eco.tcl once more with ``ECO_TRIM`` set, on the ECO's own
result: ``6_final.odb`` with its extracted ``6_final.spef``, read once for each
corner. It changes threshold voltage only, so that no wire moves:

* setup by the resizer's threshold voltage swaps at the ECO's 20 ps margin;
  swaps that the resizer makes to a cell of another footprint are undone;
* hold by swaps to slower twins on the data path (flow/eco_hold_vt.tcl) at the
  ECO's 5 ps margin, each kept only where the setup margin holds;
* no port buffering, no ``repair_design``, no sizing, no hold buffer, and no
  legalization.

If any net would lose its wires the round stops with an error and names the
cells and nets. Otherwise the swaps go to a file, flow/eco_swap.tcl applies them
to the routed database, and the final report (with extraction) and the GDS are
made again. With no swap the ECO's result stands unchanged.

Run trim-r1
-----------

``make eco-trim ROUTE_CORES=4`` on copies of run r1's final database, SDC and
SPEF in a work folder of their own. The first attempt stopped, as it should,
on four nets:

.. code-block:: text

   trim changed cell hold17329: HB4xp67_ASAP7_75t_R {57294 238140} R0 -> BUFx4 {57294 238140} R0
   trim changed cell hold17334: HB4xp67_ASAP7_75t_R {57078 237870} MX -> BUFx4 {57078 237870} MX
   Error: eco.tcl, 163 the trim round changed 4 nets; it may swap threshold voltage only

The resizer's ``vt_swap`` had made two hold buffers BUFx4, which it takes as
the same cell in another threshold voltage. Before that, the round also
legalized, which moved two cells that it had not touched. Both are now left
out or undone. The run with the fix:

.. code-block:: text

   worst slack max 5.92
   worst slack min 0.43
   trim: 2 swaps to another footprint undone
   after threshold voltage swaps
   worst slack max 16.95
   hold threshold voltage round 1: 12 endpoints under 5 ps, 13 swaps, worst hold 4.75 ps
   hold threshold voltage round 2: 2 endpoints under 5 ps, 0 swaps, worst hold 4.75 ps
   cells added 0, removed 0, nets rerouted 0
   57 threshold voltage swaps written, nothing to route

The ECO's session has both corners loaded and the flow's constraints, with
``scan_en`` free. It made 44 swaps to SLVT for setup and 13 swaps to RVT for
hold. The stage took 6 min 37 s at 4 threads, 3 min 34 s of it for the final
report with extraction.

``make flow-timing``'s sessions (one corner each, sign-off's constraints) on the
trimmed database and its new SPEF, against r1 as signed off:

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - Mode, corner
     - r1, sign-off
     - r1 after the trim round, flow timing
   * - func setup, SS
     - +5.9
     - +19.6
   * - func setup, TT
     - +143.5
     - +143.5
   * - func setup, FF
     - +201.4
     - +201.4
   * - func hold, SS
     - +16.1
     - +16.1
   * - func hold, TT
     - +11.2
     - +11.2
   * - func hold, FF
     - +0.4
     - +3.3
   * - shift setup, SS
     - +4,275.2
     - +4,275.2
   * - shift hold, SS
     - +22.2
     - +22.2
   * - shift setup, FF
     - +4,407.7
     - +4,407.7
   * - shift hold, FF
     - +4.2
     - +5.1

The flow's timing equals sign-off's on r1 (*Flow timing against sign-off on run
full-2*). Sign-off was not run on this trimmed copy. The release run of commit
fde2b32 carries the round inside ``make signoff``.
