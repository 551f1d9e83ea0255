Courser-SPA design review
=========================

The plan was reviewed against the requirements by reading it for three classes
of failure: ordinary operation, then limits, errors and mode changes, then budgets. A
second reading added the cases DR-12 to DR-15. Each row gives the failing case
found in the plan, the fix now in the design, and the test or run that covers it.
Test names are the testbench runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A reset of one domain reset only its own side of a two-clock FIFO, so the
       other side reread stale entries or saw beats that were never written.
     - high
     - Each two-clock FIFO resets as one unit and both sides hold until both
       pointers are clear. Model-reset error responses go out only after the
       request FIFO is flushed.
     - ``reset_core``, ``reset_lane``, ``reset_tx``, ``reset_model``,
       ``reset_ring``
   * - DR-2
     - A flipped control flag on one lane left that lane a word behind for good,
       since alignment was found only once.
     - high
     - The deskew logic checks every marker slot and realigns at the next marker.
     - ``lane_flag``
   * - DR-3
     - An elastic buffer depth of 6 or 8 could not hold three words of skew plus
       drift and synchronizer latency.
     - high
     - ``EB_DEPTH`` is 10, and only 10 or 12 may be chosen.
     - ``skew``, with each lane's peak occupancy and the overflow flags read back
   * - DR-4
     - With one lane's host credit at zero its requests took every tag, and
       another lane's request waited for a tag with credit available.
     - medium
     - Tags are reserved per lane (see DR-12).
     - ``credit``
   * - DR-5
     - Replayed flits carried the link header stored when they were built, so a
       replay resent a stale NAK and moved a credit count backwards.
     - high
     - The replay buffer holds bits 223:32 and the sequence number, and every
       flit's header is rebuilt from the current state. ACK and credit fields are
       accepted only when they move forward within the window.
     - ``link_errors`` (host NAK after the state moved on, stale fields
       injected, with the host model failing on any field that moves backwards)
   * - DR-6
     - A flush of the CRC stages on a host NAK dropped the flit carrying the
       block's own NAK while the gap was recorded as NAKed.
     - medium
     - A NAK counts as sent only when its flit is written into the transmit
       FIFO, and a flush leaves it pending.
     - Link protocol model (``make model``, which the old rule fails), ``link_errors``
   * - DR-7
     - The transmit read after a grant could collide with a tag move on the
       header SRAM, and the FIFO write had no hold point.
     - high
     - The cycle after a grant belongs to the transmit read, moves and response
       writes wait, done is set only after the response write, and grants stop
       unless the FIFO has room for every flit in flight.
     - RTL assertion in ``tag_tracker``, ``tx_full``
   * - DR-8
     - The kit's SRAM models OR each write into the old word, so reused tags and
       replay entries were corrupted.
     - high
     - The project has its own models of all four macro types.
     - ``workload`` (past 256 requests and past the replay buffer's wrap)
   * - DR-9
     - The header SRAM did not fit its band with its pin channel and halos.
     - high
     - The model band is about 36 um with a 12 um channel and the other bands
       are rebalanced from measured areas.
     - Floorplan check on the placed database (trial-2: every macro's pin
       channel at least 19.6 um, no cell in a halo)
   * - DR-10
     - The outline was sized from the end-of-flow cell area, which would start
       placement below 52% utilization.
     - high
     - The outline is set from the first synthesis with scan flops in, at 52%.
     - Utilization at the floorplan, 52.9% in trial-2, held to 52% by the
       floorplan check
   * - DR-11
     - Without M7 straps no M8 strap crossed an M6 strap, so M8 and M9 were cut
       off from the cell grid, and the macro block's current density was close
       to the drop limit.
     - medium
     - Sparse M7 straps join M6 to M8 with the kit's cut pitches. The M8 and M9
       straps were densest over the macro block at first; after run full-1 read
       3.28% on VSS at the south-west corner they run at a 10 um pitch over
       the whole core.
     - Grid connection check in CI (both supply nets in one piece at global
       placement). The bump-site feed points for the drop run are written
       from the database (``make power-sources``), and the drop run itself
       waits for the routed database.
   * - DR-12
     - A cap of 232 tags per lane still let two lanes take all 256 tags while
       the host withheld their credit until it saw a response on a third lane,
       which then never got a tag.
     - high
     - Eight tags are reserved for each lane and the other 224 are shared. A lane
       holding eight or more takes a tag only while fewer than 224 shared tags
       are in use.
     - ``credit`` (VL0 and VL1 loaded, their credit withheld until a VL2
       response)
   * - DR-13
     - Lanes at +300 and -300 ppm drift apart by one word every 1,667 words.
       With no rule for the sender, a 10-entry elastic buffer overflows after a
       few thousand words, and markers cannot realign a lead that exceeds the
       depth.
     - high
     - The sender keeps every lane within one word of the others by inserting
       IDLE words on faster lanes, outside the marker count.
     - ``skew`` (long run at +300 and -300 ppm with the host model's IDLE rule)
   * - DR-14
     - A reset of the core domain alone restarted the block's sequence numbers
       at 0 while the host kept its own, so each side rejected the other's
       flits as outside the window, forever.
     - high
     - After a core reset the link restarts with the RESTART handshake, in which
       both ends discard their link state before any DATA flit is accepted.
     - ``reset_core``
   * - DR-15
     - After a model or core reset the endpoint could still return a response for
       a tag that had been failed and reused, completing the new request with
       old data.
     - high
     - The first request after either reset is FLUSH, and every response before
       the answer to the latest FLUSH is discarded. The FLUSH's tag counts the
       FLUSHes since power-up and survives either reset alone, so an older
       FLUSH's answer cannot end the wait.
     - ``reset_model`` (late response from before the reset; older FLUSH
       answered after seventeen model resets; FLUSHes answered in order across
       alternating resets), ``reset_core`` (older FLUSH answered after a model,
       a core and a model reset)
