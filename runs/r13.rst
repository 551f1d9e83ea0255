Deskew wait and FLUSH tag mends, run r13
========================================

Release 1.3 was simulated against the interface and the plan at ``EB_DEPTH`` 10
and 12, and two of its repairs turned out partial. Lanes that waited at their
MARKER until the wait limit could still overflow their elastic buffers after a
lane reset just before a marker slot or a MARKER lost on one lane, and the
answer to an older FLUSH ended the wait for a newer one when the model had
already taken the newer FLUSH. Commit da6e5ef mends both in the RTL, and run
r13 lays the block out again with them.

Bench items on release 1.3
--------------------------

The new bench items were written from the plan and the interface, apart from
the RTL, and run on release 1.3's RTL with the new testbench (default seed and
seeds 1 to 8 for reset_lane, 1 to 5 for lane_flag and skew):

.. list-table::
   :header-rows: 1

   * - Run
     - Item
     - Release 1.3, depth 10 and 12
   * - ``reset_lane``
     - five lane resets 0 to 16 word slots before a marker slot, held 20 to
       600 ns, on a full link
     - fails at the first reset: ``lane 2 reset 1 slots before marker slot 6294
       for 99 ns: EB_OVERFLOW reads 006b``
   * - ``lane_flag``
     - lanes moved onto one clock with no skew, a MARKER received as an IDLE on
       lanes 2, 7 and 0
     - fails: ``MARKER received as an IDLE on lane 2 at slot 18582:
       EB_OVERFLOW reads 00fb``
   * - ``skew``
     - a MARKER received as an IDLE on lane 1 (skew 3) and lane 0 (skew 0)
     - fails: ``EB_OVERFLOW reads 00fd``
   * - ``reset_model``
     - the endpoint takes FLUSH 1 and holds its answer, a second model reset
       follows at once, the endpoint takes FLUSH 2, answers FLUSH 1 and then
       FLUSH 2 1.5 us later
     - fails: FLUSH 2 carries the tag of FLUSH 1, which the endpoint still
       holds; with that check off, a REQUEST leaves before FLUSH 2's answer
   * - ``reset_core``
     - the same with a core reset as the second reset
     - fails on the tag check at an earlier item; with that check off, ``REQUEST
       (tag 0) sent before the FLUSH response``

The bench fills every idle slot with a control flit for the lane items, since
at the bench's usual 18% of slots release 1.3 overflowed in only 2 of about 120
tries. The planted faults ``lane_wait_from_marker`` (depths 10 and 12) and
``flush_answer_untagged`` put release 1.3's deskew and model bridge back into a
copy of the RTL and are caught by reset_lane and reset_model.

The deskew mend
---------------

The wait limit of release 1.3 counted only the cycles in which a lane waited
at its MARKER. A lane that was aligned holds its share of the skew in its
buffer, less the two words of its deskew ring, and in a scratch copy of the
check below (``make lane-wait``) the earliest of eight lanes, three words ahead
of the other seven, reached 7 or 8 words of 10 on the writer's side while
aligned. A lost MARKER stops its pops for the cycles before the mixed slot, the
mixed slot itself and the wait, and four or five such cycles filled it.

The mend counts the stop and the mixed slot into the wait, ends a wait in
which such a lane takes part at ``EB_DEPTH`` - 8 cycles, at the mixed slot
itself once that has passed, and never waits while a lane is held. Scratch
variants on the way there, each on 24 seeds of a lost MARKER with random skews
and with one lane three words ahead, showed why the slip rule stands as it
does (bench lane_flag seeds from ``+verilator+seed``):

.. list-table::
   :header-rows: 1

   * - Variant
     - Lost MARKER, depth 10
     - One-word slips, bench lane_flag
   * - release 1.3
     - overflow at the first lost MARKER (one seed run)
     - passes
   * - count every cycle without pops, give up at the mixed slot
     - no overflow
     - default seed fails (data taken as IDLE on lane 7, realigned only at the
       next marker slot), since the pops also stop in ordinary pacing
   * - count only cycles in which every head present is a MARKER
     - 2 of 24 random-skew seeds overflow
     - default seed passes
   * - count cycles in which any head is a MARKER
     - no overflow
     - seeds 1 to 3 fail (IDLE taken as data on lane 1)
   * - keep the MARKERs when every data lane's next word is its MARKER
     - no overflow
     - seeds 3 and 5 fail (data taken as IDLE on lane 4)
   * - also when a data lane's next word has not arrived yet
     - 2 of 24 random-skew and 5 of 24 one-ahead seeds overflow (1 of 24 at
       depth 12)
     - seeds 0 to 7 pass at both depths
   * - da6e5ef: the last only when fewer than four lanes show a MARKER
     - no overflow in 24 seeds of each setting, lane resets and slips too, at
       both depths
     - seeds 0 to 7 pass at both depths

FLUSH tags
----------

Every FLUSH of release 1.3 carried tag 0, so the block could not tell which
FLUSH an answer belonged to. The mended bridge writes its count of FLUSHes
sent since the last core reset into bits 7:4 of the FLUSH's tag, and the model
side puts its count of FLUSHes taken since the last model reset into bits 3:0
as the first beat leaves. A FLUSH answer ends the wait only if it starts after
the latest FLUSH has left and carries both counts. The interface no longer
forbids the model to answer an older FLUSH after taking a newer one.

Checks of the mended RTL
------------------------

``lane-wait-1`` is ``make lane-wait`` at commit d4ad438 with four seeds (36 runs
a depth): every lane reset before a marker slot, lost MARKER and one-word slip
passed, the one-word slips all realigned at once, and the highest occupancy on
the writer's side was 9 of 10 words at depth 10 and 11 of 12 at depth 12.
``lane-wait-bad-1`` is ``make lane-wait-bad`` at the same commit: on release
1.3's deskew the check failed at its first run, with ``EB_OVERFLOW 11010100``
after a lane reset two slots before a marker slot.

``ci-29`` is ``bash .ci/run`` on a clean clone of commit d4ad438 with CI set, an
empty home folder and ``CI_CORES=6``, beside run r13's placement and clock
trees: it passed in 35 min 5 s. Its mutant check caught 28 of 30 and 18 of 20
mutants. Two survivors were new: mutant 103 (the reset value of the FLUSH count
with bit 2 inverted), which no bench item saw since the endpoint echoed any
tag, and mutant 29 (``next_marker`` of lane 3 inverted), which matters only at a
mixed slot with fewer than four MARKER lanes after two or more stopped cycles.
Commit af31ed7 has the endpoint check each FLUSH tag against its counts, which
catches mutant 103 in reset_core, and has the skew run slip lane 0, three words
ahead of lanes 1 and 4, three times on a link with idle slots. In a plain run
of the bench that caught mutant 29 at the second slip, but in the mutant
check's own runs (``+verilator+seed+1 +verilator+rand+reset+1``) all three
slips came after fewer stopped cycles and mutant 29 survived. Commit 62dce25
places four idle slots before the last slot ahead of the marker slot for these
slips, so that lane 0's MARKER waits for lanes 1 and 4 to refill, and the skew
run then failed at the first slip with mutant 29 on, in the mutant check's own
netlist of ci-30 rebuilt with that testbench and run with its seed, and passed
without it.

``ci-30`` is ``bash .ci/run`` on a clean clone of commit af31ed7, the same way
with ``CI_CORES=4``, beside run r13's detailed route: it passed in 66 min 29 s,
with mutants 28 of 30 and 19 of 20 (survivors 23, 29 and 100), faults 10 of
10, the bench 26 of 26 items, ``make bench-depth12``, ``make lane-wait`` (9 of
10 and 11 of 12) and ``make lane-wait-bad``.

``ci-31`` is ``bash .ci/run`` on a clean clone of commit 97e44e8, the same way
with ``CI_CORES=6``, beside run r13's sign-off: it passed in 37 min 0 s, with
mutants 29 of 30 and 19 of 20 (survivors 23 and 100, as in release 1.3),
faults 10 of 10, coverage 99.55% of lines and 97.89% of branches.

Run r13
-------

Run ``r13`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit da6e5ef beside a copy of the locked limits, from an empty build folder,
started at 09:00 UTC on 2026-12-25. While the flow ran, the clone was moved
forward to commits d4ad438, af31ed7 and 62dce25, which change only the
testbench, the planted faults, checks, documents and the Makefile's check
targets; no flow input (RTL, constraints, flow scripts, sign-off
configuration) differs from da6e5ef.

Synthesis gave 69,477 cells. Placement and clock trees ran as in r8 and r9
(done at about 09:40, the tree builder's rule taken off 262 clock nets). The
global route ended without overflow in 3 min 32 s, and its repair left the
repair's own worst setup slack at +39.9 ps (40 ps margin) and hold at +8.0 ps.
Detailed routing took 1 h 8 min (peak 35.6 GB) and ended clean after 7
iterations (23,823, 2,136, 1,396, 27, 5, 5 and 0 violations).

The repair stage read a worst setup slack of -21.0 ps and hold of -14.4 ps on
the extracted routed block. It put a BUFx12f clock repeater at 12 register
clock pins more than 60 um from their leaf buffer (all transmit FIFO entry
clocks; r12 had 3), 53 buffers for slew and capacitance, 68 threshold voltage
swaps and 9 buffers for hold, to +21.1 ps and +5.0 ps. Its full route took 56
min 54 s (peak 34.7 GB) and ended clean after 7 iterations (23,907, 2,455,
1,421, 41, 1, 1, 0). The trim round made 25 swaps (setup +24.7 ps, hold +4.5
ps in the flow's timing), and the hold round at FF found nothing to do. The
final database was written at 12:31.

Own checks: four-state passed, scan shift passed (16 chains, 985 flip-flops in
chains 0 to 14 and 984 in chain 15), and the clock report failed at SS:

::

   core_clk   11794 sinks   min  265.9   mean  293.8   max  351.4 ps
   core_clk   skew          85.5 ps   limit  80.0 ps   FAIL
   core_clk   insertion    351.4 ps   limit 350.0 ps   FAIL

At FF core_clk skew was 74.2 ps and insertion 261.9 ps, and every other tree
passed at both corners. ``clock-growth-r13`` (``make clock-growth`` from the
clock tree database to the final one at SS) shows every one of the 20 latest
sinks behind one of the new repeaters, 7.1 to 17.2 ps later than at the clock
tree stage:

::

   latest sinks after
     351.4   +16.6 u_tx_fifo.g_entry[10].word[127]$_DFF_P_/CLK (eco_clock_leaf_4/Y)
     345.9   +17.2 u_tx_fifo.g_entry[15].word[173]$_DFF_P_/CLK (eco_clock_leaf_0/Y)
     340.4   +16.8 u_tx_fifo.g_entry[0].word[173]$_DFF_P_/CLK (eco_clock_leaf_3/Y)

A repeater in series adds a stage at registers that are already the latest in
the tree, so the rule that mended r10's clock slew costs skew and insertion
once it acts at more than a few pins. ``leaf-clone-probe`` tried the other way
in three scratch OpenROAD sessions on r13's routed base database (a copy of
the repair stage's input, placement parasitics, latest rising arrival over the
loaded corners, clock gate pins counted among the sinks; scripts under
/var/cache, not kept): with no change the latest core_clk sink was at 337.2 ps
(a memory) and the latest transmit FIFO register at 334.8 ps; with the flow's
12 repeaters the latest sink was that register at 349.5 ps; with a second leaf
buffer of the leaf buffer's own cell, driven from the leaf buffer's input and
placed at the centroid of the same far registers, the latest sink was the
memory at 337.2 ps again and no transmit FIFO register came after 326.5 ps.
The clock slew at those registers was not read in the probe, and the change
was not put into the flow in this session.

The sign-off run itself read ``SIGNOFF PASS courser_spa: 29 passed`` (not
applicable: frozen, antenna, rebuilt, levels, and record, whose figures it
wrote to the clone's runs/signoff.csv under ``--record``), but ``make signoff``
failed on the own clock report, so r13 is not a release and its runs/signoff.csv
was not taken into the repository. Its figures: func setup +24.7 / +144.1 /
+204.3 ps and hold +26.8 / +12.9 / +4.5 ps at SS / TT / FF; shift setup
+4,254.0 / +4,336.2 / +4,380.9 ps, with the same hold; clock slew 59.56 ps (limit
60); power 105.6 mW; static drop 1.50% (10.5 mV); 75,118 placed cells, 55.39%
utilization; DRC 0 on its draw; coverage 99.55% of lines and 97.89% of
branches; mutants 29 of 30 and 19 of 20; gatesim 24 of 24; faults 10 of 10. The
run took 4 h 38 min 42 s from synthesis to the sign-off verdict (13:38).
