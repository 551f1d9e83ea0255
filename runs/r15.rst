FLUSH count, run r15
====================

Release 1.4 was simulated against the interface and the plan with an endpoint
that holds FLUSHes and answers them late, and three cases put wrong data in
front of the host with a good status. Each FLUSH's tag was made of two 4-bit
counts, FLUSHes sent since the last core reset (bits 7:4) and FLUSHes taken by
the model since the last model reset (bits 3:0), and each count restarted with
its own reset:

- a. A model reset, a core reset and a model reset: the third FLUSH carried the
  tag of the first, which the model still held. The first FLUSH's answer ended
  the wait, new requests went out with the tags of requests that the model still
  held, and the answers to those old requests completed the new ones.
- b. Fifteen model resets between two FLUSHes, each FLUSH answered at once but
  the first: the low half had wrapped, with the same outcome.
- c. A model that answers everything in the order it took it: with alternating
  model and core resets, the answer to an older FLUSH that carried the latest
  one's tag ended the wait while requests from before the resets were still
  queued behind it.

The mend
--------

Commit c3ebbc2 gives every FLUSH the block's count of FLUSHes started since
power-up, modulo 256, in all eight tag bits. The count lives in the core domain
and neither a core reset nor a model reset alone clears it. It clears only when
a core reset comes while the core sees the model domain in reset, through a
two-flop synchronizer of a model-domain reset level (``model_in_reset``), which
happens at power-up. The model side no longer writes into the tag. It keeps the
tag of the latest FLUSH it has taken and strips the kind from any FLUSH answer
with another tag, and the core side ends its wait only on a FLUSH answer whose
tag equals its count. Every FLUSH that the model can still hold was started
before the latest one, so their tags differ unless 255 or more FLUSHes were
started between them. The interface (*Model streams*) and the plan (*Model
interface*) state the rule and when a tag can repeat.

Commit 48b7515 adds three bench items, one for each case, with an endpoint that
can hold chosen FLUSHes and requests and answer strictly in order. The items
check that no request reaches the endpoint before the latest FLUSH's answer,
that the endpoint's answers to the old requests (sent with a good status) are
discarded, and that new requests really went out with the tags of held ones:

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - Release 1.4, ``EB_DEPTH`` 10 and 12
   * - older FLUSH answer after a model, a core and a model reset
     - ``reset_core``
     - REQUEST (tag 16) sent before the answer to the latest FLUSH
   * - older FLUSH answer after seventeen model resets
     - ``reset_model``
     - REQUEST (tag 186) sent before the answer to the latest FLUSH
   * - FLUSH answers in order across alternating model and core resets
     - ``reset_model``
     - REQUEST (tag 0) sent before the answer to the latest FLUSH

On release 1.4's RTL the endpoint's new tag check stops both runs at power-up
(FLUSH tag 11 where 1 is expected), so the messages above were read on scratch
copies of the bench in which that check only prints. With the early checks
made to print as well, release 1.4 delivered the old answers to the host and
the scoreboard failed every case at both depths (cases a and b on a response's
status, case c on its payload). These scratch copies lay under /var/cache and
were not kept. On the mended RTL all twelve runs pass at both depths. The
endpoint now also checks that the first FLUSH after power-up carries tag 1, that
each later tag lies one to the number of resets since the last FLUSH above it,
and that no FLUSH carries the tag of one it still holds. The planted fault
tb/faults/flush_count_restart.patch clears the count with every core reset and
fails ``reset_core``, on the tag check before case a is reached. Items b and c
add 20.6 us of simulated time to ``reset_model`` and ``reset_core``; the RTL
runs took 29.56 s together in run ci-33, beside run r15's routing (limit 40 s).

``make signoff`` also changed (commit c3ebbc2): when its sign-off run's routing
check names violations, it routes those nets again on the final database
(``make eco-drc``) and repeats the own checks, the picture and the sign-off run
on the result, keeping the first run's reports beside the second's.

Run r15
-------

Run ``r15`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit c3ebbc2 beside a copy of the locked limits, from an empty build folder,
started at 21:15:00 UTC on 2026-12-25 with 8 flow threads up to global routing
and 12 from detailed routing on. At 22:39 the clone was moved forward to commit
48b7515, which changes only the testbench, the planted faults and the sign-off
configuration's fault list; no input of the flow up to the final database
differs.

Detailed placement held 69,499 cells. Placement and clock trees were done at
21:48. The global route ended without overflow in 3 min 27 s, and its repair
left the repair's own worst setup slack at +40.1 ps (40 ps margin) and hold at
+8.0 ps. Detailed routing took 59 min 29 s (peak 35.2
GB) and ended clean after 7 iterations (24,243, 2,978, 1,926, 63, 7, 7 and 0
violations).

The repair stage read a worst setup slack of -50.2 ps and hold of -8.7 ps on
the extracted routed block. No register clock pin lay more than 60 um from its
leaf buffer, so no second leaf buffer was put in. It put 35 buffers in 31 nets
and one resize for slew and capacitance, 50 threshold voltage swaps for setup
(+20.36 ps), 25 threshold voltage swaps and 5 buffers for hold (+5.09 ps). Its
full route took 50 min 48 s (peak 34.3 GB) and ended clean after 7 iterations
(24,351, 2,881, 2,045, 63, 6, 6 and 0). The trim round read +6.59 ps of setup
and -0.68 ps of hold on the rerouted block and made 20 threshold voltage swaps,
to +20.53 ps and +4.69 ps in the flow's timing; the hold round at FF read
+4.69 ps and had nothing to do. The final database was written at 00:53.

The own checks passed: four-state, scan shift (16 chains, 986 flip-flops in
chains 0 to 9 and 985 in chains 10 to 15), the reports and the power sources.
The clock report at SS:

::

   core_clk   11800 sinks   min  263.1   mean  289.2   max  326.8 ps
   core_clk   skew          63.7 ps   limit  80.0 ps   PASS
   core_clk   insertion    326.8 ps   limit 350.0 ps   PASS

At FF ``core_clk`` skew was 54.4 ps and insertion 243.2 ps, and every other
tree passed at both corners. Gray pointer spread was at most 30.1 ps and delay
at most 131.3 ps, the SLVT share 9.90% of 74,654 cells, and the starting
utilization 52.94%.

The sign-off run read ``SIGNOFF PASS courser_spa: 29 passed`` at 02:19
(not applicable: frozen, antenna, rebuilt, levels, and record, whose figures it
wrote to runs/signoff.csv under ``--record``). Its routing check found no
violation, so ``make signoff`` did not call ``make eco-drc``, and the target
ended with status 0 after 5 h 4 min 12 s. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - func setup (ps)
     - +20.5
     - +171.7
     - +224.0
   * - func hold (ps)
     - +14.4
     - +12.5
     - +4.7
   * - shift setup (ps)
     - +4,288.5
     - +4,375.7
     - +4,424.5
   * - shift hold (ps)
     - +23.5
     - +12.5
     - +5.4

Clock slew 51.17 ps at worst (limit 60); power 105.2 mW (66.6 mW macros, 18.6
mW clock, 2.0 mW leakage); static drop VDD 1.54% (10.8 mV) and VSS 1.35% (9.5
mV); 68,883 synthesized cells, 74,654 placed cells, 55.43% utilization; wire
length 783,419 um; DRC 0 on the 96 windows of the default draw; coverage 99.55%
of lines and 97.88% of branches; mutants 29 of 30 and 19 of 20 (the same two
survivors as before); bench 26 of 26 items with 36.66 s of RTL simulation
(limit 40 s, beside the hand-off build); gatesim 24 of 24; faults 11 of 11.
The hand-off views were built and checked beside the sign-off run (see
*Hand-off views*, Release 1.5, run r15). Release 1.5 is r15's final database.

``ci-33`` is ``bash .ci/run`` on a clean clone of commit 48b7515 with CI set,
an empty home folder and ``CI_CORES=4``, beside r15's detailed routes: it
passed in 64 min 54 s, with the RTL runs at 29.56 s, mutants 29 of 30 and 19 of
20, faults 11 of 11 and coverage 99.55% and 97.88%.
