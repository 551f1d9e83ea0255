Link, lane and model-port repairs
=================================

Simulation of release 1.2's RTL, with the ``REPLAY_TIMEOUT`` rule of ECO 1,
against the interface and the plan found six faults in the RTL and one in the
release target. The RTL was repaired at commits 7e0d4c6 and 9ec7bf8 and the
block laid out again from it (run r8). ECO 1's rule is now part of the RTL
itself (``link_regs``), so ECO 1's patch and scripts in eco/ are no longer
built; they run at commit a4797f1.

Causes and repairs
------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
   * - Restart handshake hangs when the first RESTART the block hears already
       carries the acknowledge flag
     - ``link_tx`` left the acknowledging state on the acknowledged RESTART
       alone, so the block went up without ever sending an acknowledged
       RESTART, and a host that follows the same rules waited for ever
     - The block goes up only once an acknowledged RESTART of its own has been
       written into the transmit FIFO after the answer. A good CTRL or DATA
       flit received while down also answers (``link_rx``), so the handshake
       completes when every acknowledged RESTART of one end is corrupted
   * - A response cut by a model reset misframes every later response
     - ``model_bridge`` cleared its response beat position on ``model_rst_n``,
       while the endpoint keeps its own across a model reset
     - The first response beat after a model reset is placed by
       ``model_rsp_last``
   * - Elastic buffers overflow while lanes wait at their MARKER (lane reset,
       reset release order)
     - ``lane_deskew`` judged "within two words of full" on an occupancy that
       lags the writer by the pointer synchronizer and two registers, a loop of
       about seven words against a margin of two
     - The wait is timed: ``EB_DEPTH`` - 4 core cycles from the first lane that
       waits. A mixed slot discards its data words in the same cycle, so the
       pops stop for one cycle instead of two or three
   * - A timer replay that resends nothing is started and counted
     - ``timer_expired`` was registered from the previous cycle's timer and not
       cancelled by an ACK accepted in that cycle
     - An accepted ACK cancels a pending expiry (ACK first)
   * - The answer to an older FLUSH ends the wait for the newer one
     - ``flushed`` was set by any FLUSH answer once the new FLUSH had been
       written into the request FIFO
     - A FLUSH answer whose first beat moves before the latest FLUSH has left
       the block loses its kind in the model domain and is discarded
   * - A request beat moves while the model side is in reset or holds
     - ``model_req_valid`` was a register cleared on the edge after
       ``model_run`` fell, while ``model_rsp_ready`` followed it at once
     - ``model_req_valid`` is gated by ``model_run``, as ``model_rsp_ready`` is
   * - ``make signoff`` passes when an own check fails
     - The target's exit status was that of ``signoff run`` alone
     - The target fails when any own check fails, after sign-off has given its
       verdict

Bench items and planted faults
------------------------------

The items sit inside the existing twelve runs. On the released RTL a host that
follows the restart rules cannot bring the block up in 11 of the 12 runs
(``restart handshake: block sent a CTRL flit before any acknowledged
RESTART`` at 171.9 ns), and ``reset_core`` fails at its first core reset on the
request beat check, so the later items are never reached there. Each item is
therefore also judged by a planted fault in tb/faults that puts back one
released behaviour in the repaired RTL. Sign-off's ``faults`` check applies
each patch to a copy and requires the named run to turn from pass to fail (run
``faults-1``: ``PASS faults 7 of 7 items passed``).

.. list-table::
   :header-rows: 1

   * - Fault patch
     - Run
     - Failure with the fault planted (run faults-1)
   * - restart_ack_race
     - every run, and five core resets in ``reset_core``
     - ``restart handshake: block sent a CTRL flit before any acknowledged
       RESTART``
   * - timer_ack_race
     - ``link_errors``
     - ``ACK at the replay timer expiry: 15 timer replays counted but 10 flits
       resent over 25 ACK delays``
   * - model_reset_cut_response
     - ``reset_model``
     - ``response cut by a model reset: watchdog ...``
   * - older_flush_answer
     - ``reset_model``, ``reset_core``
     - ``older FLUSH answer after a core reset: REQUEST (tag 0) sent before the
       FLUSH response``
   * - request_beat_in_reset
     - every run
     - ``request beat moved at a model_clk edge where model_rsp_ready was low
       for a reset``
   * - lane_wait_on_count (release 1.2's deskew)
     - ``reset_lane``
     - ``EB_OVERFLOW 00fe after lane 0 held in reset 2.6 us across a marker
       slot``
   * - lane_wait_on_count_depth12 (the same at depth 12)
     - ``reset_lane``
     - ``EB_OVERFLOW 00fe after lane 0 held in reset 2.6 us across a marker
       slot``

The ordered power-up item in ``reset_lane`` (resets released in the order
``tx_rst_n``, ``model_rst_n``, ``ring_rst_n``, ``core_rst_n``, then lanes 4, 5,
0, 7, 6, 2, 1, 3, 1.6 ns apart, around a marker slot) read ``EB_OVERFLOW 0030``
on the released deskew at depths 10 and 12, in a copy of the bench without the
lane reset item ahead of it, and passes on the repaired RTL at both depths.
``make bench-depth12`` runs all twelve runs at depth 12 on a copy of the RTL and
is part of CI.

Other runs at the repaired RTL: ``function-1`` (``make function`` before the
faults check joined it) passed bench (26 items), coverage and mutants, the two
survivors being the two that the plan discusses; ``four-state-1`` failed to
compile under Icarus on an enumeration in a conditional expression in
``link_tx``, which commit 9ec7bf8 rewrote, and then passed (3129 output samples
after reset, none unknown). The twelve runs take about 27 s one after another
on this machine, against 23 s before the new items.

Not repaired or not shown
-------------------------

- The realign overflow after a one-word slip at depth 10 was not reproduced
  on the released RTL: identical lane clocks, skews 3, 1, 1, 2, 0, 3, 2, 1
  words and an IDLE on lane 2 taken as data 100 slots before a marker slot,
  over about 160 settings of lane phase and seed in scratch copies of the
  bench, never overflowed (lane 4's EB_PEAK read 4 or 5 words). The repair
  shortens the stop of the pops during a realign from two or three core cycles
  to one, but no bench item fails on the released RTL for this case.
- In scratch runs at some common lane phases the lanes did not read aligned
  100 ns after a slip's marker slot and aligned at the next marker slot instead,
  on the released and the repaired RTL alike. The plan allows this ("realigned
  at the next marker slot, within one marker interval"); its cause was not
  traced.
- The wait limit leaves one core cycle of margin at depth 10: the longest legal
  wait seen in scratch runs was five cycles against the limit of six, and a lane
  that waits the full limit holds nine words of ten.
- A FLUSH answer that starts after the latest FLUSH has left the block still
  ends the wait, whichever FLUSH it answers. The interface now requires the
  model not to begin the answer to a FLUSH once it has taken a newer one; the
  bench endpoint follows that rule, and no item covers a model that breaks it.
