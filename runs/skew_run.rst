Skew run of the testbench
=========================

The ``skew`` run (``+test=skew``) sends host traffic over receive lanes that
start out of step and run on clocks of different frequency, then reads back the
peak occupancy of every elastic buffer (``EB_PEAK``). The skew and the offsets
are fixed in the testbench, not drawn at random. A lane with a skew of n words
starts with n IDLE words in its delay line, so it trails a lane of skew 0 by n
words. A positive offset gives a faster clock, so lane 0 at +300 ppm has a
period of 999.7 ps.

.. list-table::
   :header-rows: 1

   * - Lane
     - Skew (words)
     - Offset (ppm)
     - ``rx_clk`` period (ns)
   * - 0
     - 0
     - +300
     - 0.999700
   * - 1
     - 3
     - -300
     - 1.000300
   * - 2
     - 1
     - +120
     - 0.999880
   * - 3
     - 2
     - -180
     - 1.000180
   * - 4
     - 3
     - +60
     - 0.999940
   * - 5
     - 0
     - -40
     - 1.000040
   * - 6
     - 2
     - +250
     - 0.999750
   * - 7
     - 1
     - -260
     - 1.000260

The periods are the ones that the sign-off bench printed for the run. The host
sends 70 requests on each of the four virtual lanes, with a gap of 22 flit slots
after each request. A lane that is a word ahead of the slowest lane inserts a
word to stay within one word of it, and each inserted word is either an IDLE or,
at random half of the time, a word with ``rx_valid`` low. The endpoint
answers after 4 to 40 cycles and is ready 85% of the time. The run fails when a
peak reads 0 or more than 12, when a write that clears one lane's ``EB_PEAK``
lowers the peak of another lane, when the fastest lane needed fewer than two
insertions, when ``EB_OVERFLOW`` is set, when an error counter is not zero, or
when any request is left without its checked response.

Traffic
-------

Every request goes out as one DATA flit over the eight lanes. The scoreboard
checks each request where it reaches the endpoint and each response where it
returns to the host, and a run ends only with no request outstanding. The
closing line of the run on the RTL reads::

   skew: 280 requests (16 decode errors), 280 responses, 280 host flits (0 replayed, 1417 control), 5220 block flits (0 duplicates), 12 markers, 12588 ns
   BENCH PASS

The 280 DATA flits sent were all answered, and the 280 responses were all
checked, 16 of them with the decode error status that their addresses call for.
No flit was replayed or received twice. The run ends at 12,588 ns of simulated
time, well inside the 20,000 ns watchdog, and took 1.3 s of wall time on the RTL.
The bench already prints these counts, so the testbench was not changed.

Elastic buffer occupancy
------------------------

``EB_DEPTH`` is 10. The insertions are the words a lane sent while it was a word
ahead. On the final netlist, the seed 1 and all-ones starts use the same random
seed, so they print the same figures as the RTL run, which also uses seed 1.

.. list-table::
   :header-rows: 1

   * - Lane
     - Insertions, RTL
     - Peak, RTL
     - Peak, final netlist seed 1 and ones
     - Peak, final netlist seed 2
     - Peak, final netlist seed 3
   * - 0
     - 4
     - 4
     - 4
     - 5
     - 5
   * - 1
     - 0
     - 1
     - 1
     - 2
     - 2
   * - 2
     - 3
     - 3
     - 3
     - 4
     - 4
   * - 3
     - 1
     - 2
     - 2
     - 3
     - 3
   * - 4
     - 3
     - 2
     - 2
     - 2
     - 2
   * - 5
     - 2
     - 4
     - 4
     - 4
     - 5
   * - 6
     - 4
     - 2
     - 2
     - 3
     - 3
   * - 7
     - 0
     - 3
     - 3
     - 3
     - 3

The highest peak is 5 words, on lanes 0 and 5, half of the buffer. No buffer
overflowed in any run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Requests and responses
     - Simulated time
     - Wall time
     - Result
   * - RTL
     - seed 1
     - 280 and 280
     - 12,588 ns
     - 1.3 s
     - BENCH PASS
   * - Final netlist, run full-2
     - seed 1, all ones
     - 280 and 280
     - 12,588 ns
     - 37.3 s, 31.3 s
     - BENCH PASS
   * - Final netlist, run full-2
     - seed 2
     - 280 and 280
     - 12,568 ns
     - 38.7 s
     - BENCH PASS
   * - Final netlist, run full-2
     - seed 3
     - 280 and 280
     - 12,568 ns
     - 29.8 s
     - BENCH PASS

The RTL result comes from ``signoff run signoff/courser_spa.toml --only
lock,design,bench -j 4`` on commit 7f83f17, where every one of the twelve bench
runs passed. The final netlist results are the logs of the ``gatesim`` check of
run full-2 (commit 525c4c0), which ran the skew run on the final netlist from
seeds 1 to 3 and from all ones. The testbench, the RTL and the design
description have not changed between the two commits. The same check also
passed the skew run on the synthesized netlist, whose figures are not
repeated here. The gate-level runs were not repeated for this record.
