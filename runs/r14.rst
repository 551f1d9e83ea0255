Second leaf buffers, run r14
============================

Run r13 laid out the mended RTL of commit da6e5ef and routed clean, but its own
clock report failed at SS: ``core_clk`` skew 85.5 ps (limit 80) and insertion
351.4 ps (limit 350). Every one of the 20 latest sinks sat behind one of the 12
clock repeaters that the repair stage had put in series after the leaf buffers
of long transmit FIFO leaf nets (see *Deskew wait and FLUSH tag mends, run
r13*). Commit ab8b8e7 changes that rule, and run r14 repeats the repair stage
and sign-off with it on r13's routed base. Its first sign-off run failed on one
routing violation, which ``make eco-drc`` (commits 27eff78 and 6c410bf) mended
on the final database; the second sign-off run passed, and its database is
release 1.4.

The rule
--------

flow/eco_clock_leaves.tcl still picks every register clock pin on a leaf net of
the tree builder (``clknet_*``) that lies more than 60 um (Manhattan) from the
net's driver. Those pins now move onto a second leaf buffer of the leaf
buffer's own cell (BUFx24_ASAP7_75t_SL here), driven from the leaf buffer's
input net and placed at the centroid of the far pins, instead of onto a
BUFx12f repeater halfway along the leaf wire, driven from the leaf net. The far
registers then see one buffer stage, as their neighbours on the leaf net do, and
a short wire.

``leaf-clone-probe-2`` is two scratch OpenROAD sessions on a copy of r13's
routed base database (the repair stage's input), with placement parasitics and
both corners loaded, one with the old rule and one with the new: the highest
clock pin slew over all sequential cells was 56.2 ps with either rule (a
transmit FIFO clock gate, untouched by both), so no moved register came near
the top. The new buffers' own input pins saw 46.3 to 81.6 ps of slew, against
29.2 to 50.2 ps at the repeaters' inputs, since their input wires reach the far
pins; that input slew reaches no register clock pin directly. The scripts lay
under /var/cache and were not kept. With ``leaf-clone-probe`` (recorded with
r13), this is all the checking the rule had before run r14.

Run r14
-------

Run ``r14`` is ``make signoff SIGNOFF_FLAGS=--record`` in r13's clone, moved
forward from commit 62dce25 to ab8b8e7, beside a copy of the locked limits,
started at 14:16:51 UTC on 2026-12-25. The only flow inputs that differ between
those commits are flow/eco_clock_leaves.tcl, flow/eco.tcl (the call) and a
comment in flow/flow.mk. The eco variant's folders, the own check reports and
r13's sign-off folder were deleted first, and make found nothing to do for
``grt`` and ``route``, so the run began at the repair stage on r13's routed
base database, whose synthesis, placement, clock trees and routes come from
r13's build of da6e5ef from an empty build folder.

The repair stage read the same worst setup slack of -21.0 ps and hold of -14.4
ps as r13's. It put 12 second leaf buffers at 25 register clock pins (all
transmit FIFO entry clocks; nine of the buffers near (39, 146) um, one near
(47, 193) um and one near (42, 70) um before legalization), 53 buffers in 49
nets and 5 resizes for slew and capacitance, 3 threshold voltage swaps for
setup, 80 threshold voltage swaps and 15 buffers for hold, to +21.05 ps of
setup and +5.00 ps of hold in the flow's timing. Its full route took 63 min 16
s at 12 threads (peak 34.4 GB) and ended clean after 8 iterations (23,783,
2,361, 1,235, 33, 9, 1, 3 and 0 violations). The trim round read -26.08 ps of
setup and -7.36 ps of hold on the rerouted block, made 35 threshold voltage
swaps for setup (one more swap, to another footprint, was undone) to +21.10
ps, and 16 hold swaps; the swap file it wrote lists 49 cells, and nothing was
routed. The hold
round at FF alone read +5.01 ps and made no change.

The trim session's last line read a worst setup slack of -1,049.47 ps after its
hold swaps. ``setup-check-r14``, a fresh OpenROAD session on the final
database with its SPEF read for each corner, read +21.10 ps of setup and +5.01
ps of hold, as did sign-off (below), so the trim session's figure came from
its own timing state after the swaps; the cause was not traced.

Own checks
----------

In ``make signoff``, before its sign-off run: four-state passed, scan shift
passed (16 chains, 985 flip-flops in chains 0 to 14 and 984 in chain 15), the
reports passed and the feed points equal signoff/power_sources.toml. The clock report at SS:

::

   core_clk   11794 sinks   min  265.6   mean  292.1   max  330.7 ps
   core_clk   skew          65.1 ps   limit  80.0 ps   PASS
   core_clk   insertion    330.7 ps   limit 350.0 ps   PASS

The latest sink at SS is a memory, ``u_vl_buffer.g_lane[1].u_ram.u_macro``
(337.2 ps in ``leaf-clone-probe`` with placement parasitics). At FF
``core_clk`` skew is 58.3 ps and insertion 245.7 ps, with a moved transmit FIFO
register, ``u_tx_fifo.g_entry[10].word[127]``, the latest. Every other tree
passed at both corners. The Gray pointer report passed on all 44 buses at SS
and FF (spread at most 32.1 ps, delay at most 130.9 ps), the SLVT share is
12.10% of 75,124 cells, and the starting utilization 52.93%.

First sign-off run and the routing reroute
------------------------------------------

The sign-off run of ``make signoff`` read ``SIGNOFF FAIL courser_spa (not
signed off): 28 passed; failed: routing`` (16:56, 2 h 39 min after the start).
Its routing check found one violation with the router's own rule engine, in
each of its tilings:

::

   Corner Spacing/M4: net15308 and net16069 at 23.265 182.196 um

The two nets are a 33-load data net driven by ``place15309`` (BUFx5) and a
net that carries scan enable to the buffer ``place16069`` and to the SE pins
of three ``u_tx_lanes.tx_data`` flip-flops; neither was
touched by the repair stage, and the full route's last iteration had counted
no violation. Every other check passed, with func setup +21.1 / +147.5 /
+207.7 ps and hold +26.8 / +12.8 / +5.0 ps at SS / TT / FF, clock slew 57.0 ps
at TT (``u_link_tx.fifo_wr_data[214]``), power 105.6 mW, static drop 1.43% on
VDD and 1.50% on VSS, 75,124 placed cells, mutants 29 of 30 and 19 of 20 and
faults 10 of 10.

``make eco-drc`` (commits 27eff78 and 6c410bf, flow/eco_drc.tcl) takes
sign-off's list of violations, destroys the wires of the nets it names on the
final database and routes them again from the guides that the database keeps,
with every other wire in place. Its first attempt stopped after 920 s of
detailed routing with DRT-1231 on ``u_tag_tracker.link_mem[238][0]/SE``, a pin
of a net that the stage had not touched, as the ECO's incremental route did on
run eco-access-1; the stage wrote the pin to its access list and the second
attempt routed that pin's net again too.
The second attempt destroyed the wires of three nets (net15308, net16069 and
net16274, the net of that SE pin) and ended clean after three iterations (61,
1 and 0 violations) in 2,200 s of detailed routing at 12 threads (peak 36.1
GB), since the router's iterations go over the whole die even with three nets
to route. The stage then reported, extracted and streamed the block again
(``do-6_report``, ``do-gds``).

Second sign-off run
-------------------

On the rerouted database, at commit 6c410bf, the three parts of ``make
signoff`` were started by hand side by side at 18:20 instead of one after the
other, to save the own checks' 14 minutes: ``make own-checks``, then ``make
picture``, and ``signoff run signoff/courser_spa.toml -j 8 --out
build/signoff/full --record``, with ``make handoff HANDOFF_JOBS=1`` beside
them.

The own checks passed again on the rerouted database, with the same figures
as before it to the 0.1 ps that they print: four-state (3,129 output samples
after reset, none unknown), scan shift (16 chains, 985 and 984 flip-flops), the
reports (``core_clk`` 65.1 ps of skew and 330.7 ps of insertion at SS, 58.3 and
245.7 ps at FF, every clock arrival in the integration notes' table unchanged,
Gray pointers at most 32.1 ps of spread and 130.9 ps of delay, SLVT 12.10% of
75,124 cells, utilization 52.93%) and the feed points. The picture of the
routed block (runs/routed.png) is from this database.

The sign-off run read ``SIGNOFF PASS courser_spa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`` (not applicable: frozen, antenna, rebuilt,
levels, and record, whose figures it wrote to the clone's runs/signoff.csv
under ``--record``; that file is committed as runs/signoff.csv). Its figures:
func setup +21.1 / +147.5 / +207.7 ps and hold +26.8 / +12.8 / +5.0 ps at SS / TT / FF; shift setup
+4,260.9 / +4,343.1 / +4,387.8 ps, with the same hold; clock slew 57.00 ps at TT (limit 60); power
105.6 mW; static drop VDD 1.43% (10.0 mV) and VSS 1.50% (10.5 mV); 75,124 placed cells;
routing clean; DRC 0 on its draw of 96 of 480 windows; coverage 99.55% of lines and 97.89% of branches;
mutants 29 of 30 and 19 of 20; gatesim 24 of 24; faults 10 of 10. It took 56 min 27 s, to 19:16:29 UTC.

Hand-off views
--------------

``handoff-r14`` (``make handoff HANDOFF_JOBS=1`` on the release database,
beside the second sign-off run) passed all 27 steps in 1 h 10 min 18 s, and
``handoff-flat-r14`` put the timing models within -0.01 to +0.00 ps of derated
flat timing in every port group at SS and FF. The same targets had passed on
the first final database, where ``make handoff-flat-bad`` also failed as it
must (see *Hand-off views*, Release 1.4).
