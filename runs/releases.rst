Courser-SPA releases
====================

Each release is the final database of one run. The newest is first, and each
entry says how the release before it differs and what failed in it.

.. list-table::
   :header-rows: 1

   * - Release
     - Run
     - Commit signed off
     - Record
   * - 1.5
     - ``r15``
     - c3ebbc2, signed off at 48b7515
     - *FLUSH count, run r15*
   * - 1.4
     - ``r14``
     - 6c410bf
     - *Second leaf buffers, run r14*
   * - 1.3
     - ``r12``
     - c6848e0
     - *Layout runs r10 to r12 of the repaired RTL*
   * - 1.2
     - ``r6``
     - 14669b2
     - *Release run r6*
   * - 1.1
     - ``r5``
     - 5f0a870
     - *Release run r5*
   * - 1.0
     - ``r1``
     - f618efd
     - *Release run r1*

Release 1.4
-----------

Each FLUSH carried a tag made of two 4-bit counts, the FLUSHes sent since the
last core reset in bits 7:4 and the FLUSHes that the model had taken since the
last model reset in bits 3:0. Each count restarted with its own reset, so after
a core reset and a model reset, or with fifteen FLUSHes between them, the latest
FLUSH could carry the tag of an older FLUSH that the model still held. That
older FLUSH's answer then ended the wait, and new requests reached the model
with the tags of requests that it still held, whose answers completed the new
requests with the old data and a good status. Release 1.5 counts every FLUSH
since power-up in one 8-bit count that neither reset clears alone.

Its database was built in pieces: the base stages came from run r13 (commit
da6e5ef), the repair stage and the first sign-off from run r14, whose routing
check failed on one M4 corner spacing violation, and ``make eco-drc`` and the
second sign-off, which passed, were started by hand. No single ``make
signoff`` gave its verdict.

Release 1.3
-----------

Release 1.3 differs from release 1.4 in these points:

- Every FLUSH carried tag 0, and a FLUSH answer that started after the latest
  FLUSH had left the block ended the wait whichever FLUSH it answered, so the
  endpoint had to not begin the answer to a FLUSH once it had taken a newer one.
- Lanes that waited at their MARKER after a lane reset just before a marker
  slot, or after a MARKER lost on one lane, could overflow their elastic buffers
  and set other lanes' ``EB_OVERFLOW`` bits.

Its repair stage put a clock repeater in series after the leaf buffer at
register clock pins more than 60 um from it. On the RTL of release 1.4 (run
r13) that rule acted at 12 pins and the own clock report failed at SS
(``core_clk`` skew 85.5 ps, insertion 351.4 ps).

Release 1.2
-----------

Release 1.2 differs further in these points, each mended in release 1.3 with a
testbench item that fails without the mend (see *Link, lane and model-port
repairs*):

- It went up on the first acknowledged RESTART it heard, even before it had
  sent one of its own.
- It stored a ``REPLAY_TIMEOUT`` write of 1 to 15 as written (ECO 1 changed
  that on its database and was not signed off, see *ECO 1: REPLAY_TIMEOUT of
  at least 16*).
- An ACK accepted as the replay timer expired could still start and count a
  replay that resent nothing.
- After a model reset it framed responses by its own beat count, and it ended
  its FLUSH wait on any FLUSH answer.
- One request beat could move at the first ``model_clk`` edge of a model reset
  or of the model side's hold after a core reset.
- Lanes that waited at a MARKER for a lane in reset could overflow their
  elastic buffers.

Releases 1.0 and 1.1 are described in their own run records.
