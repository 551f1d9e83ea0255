Courser-SPA design plan
=======================

Courser-SPA is one link port of the emulator interface chip. It terminates a
256 Gb/s link of eight 32-bit lanes from the host, checks and acknowledges every
flit, buffers requests in four virtual lanes, and passes them as 128-bit beats to
the emulated endpoint (the model), which runs far slower and stalls. Responses
come back from the model in any order, are put back in order within each virtual
lane, and leave on eight transmit lanes under the host's credit. The block is
implemented flat in ASAP7 and signed off at SS (0.63 V, 100 C) with 5% on-chip
variation, with hold also checked at FF. The top module is ``courser_spa``.

This document is the specification. The ports, registers and the rules that can
be seen at the ports are given in full in *Courser-SPA interface*, and the
review of this plan in *Courser-SPA design review*.

Data flow
---------

Requests flow west to east and responses east to west.

#. Each lane is written into its own elastic buffer on its recovered clock.
#. The deskew logic pops one word from all eight lanes together and forms a
   256-bit flit.
#. The receive link layer checks CRC and sequence number, sends ACK or NAK, and
   writes accepted DATA flits into the receive buffer of their virtual lane.
#. The tag tracker moves each request into the tag store under a free tag, and
   the model bridge sends it to the model as two 128-bit beats.
#. A model response is written back into the tag store and marks its tag done.
#. The response scheduler grants one virtual lane a cycle whose oldest request
   is done and which holds host credit. The transmit link layer builds the
   response flit, keeps a copy in the replay buffer and writes it into the
   transmit FIFO, from which the transmit lanes send it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lane_rx`` (x8)
     - ``rx_clk[n]``, core
     - Drops IDLE words and writes data and MARKER words into an
       ``EB_DEPTH``-entry elastic buffer with Gray-coded pointers
   * - ``lane_deskew``
     - core
     - Aligns the lanes on MARKER, pops all eight lanes together into flits and
       checks alignment at every marker slot
   * - ``link_rx``
     - core
     - CRC check in two stages, sequence check, ACK and NAK decisions, and
       window-checked acceptance of the host's ACK, NAK and credit fields
   * - ``vl_buffer``
     - core
     - Four 64-flit receive buffers and the credit return counters
   * - ``tag_tracker``
     - core
     - Free list of 256 tags, tag store, per-lane order lists, done flags and
       the issue queue
   * - ``model_bridge``
     - core, ``model_clk``
     - Two-clock request and response FIFOs and the 128-bit streams
   * - ``rsp_sched``
     - core
     - Host credit per virtual lane and the grant of one lane a cycle
   * - ``link_tx``
     - core
     - Flit build, sequence numbers, replay buffer, link header and CRC in two
       stages, replay on NAK or timeout, and the link restart handshake
   * - ``tx_fifo``
     - core, ``tx_clk``
     - 16-flit two-clock transmit FIFO
   * - ``tx_lanes``
     - ``tx_clk``
     - Splits each flit over the eight lanes, sends MARKER and IDLE words
   * - ``trace_pipe``
     - core
     - Two register stages on the 272-bit trace bus
   * - ``ring_node``, ``link_regs``
     - ``ring_clk``, core
     - 16-bit register ring node and the registers it reaches

SRAMs, the register files, clock gates (``ICGx1`` with its SE pin on
``scan_en``), two-flop synchronizers and reset synchronizers each sit behind a
wrapper module (``sram_256x128``, ``sram_256x64``, ``sram_64x256``,
``rf_64x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``).

Lane format and deskew
----------------------

Each lane carries one 33-bit word per ``rx_clk`` cycle while ``rx_valid`` is
high: 32 data bits and a control flag. A word with the flag clear is data. A
control word whose data is ``7C7C7C7C`` is a MARKER, and every other control
word is IDLE. Lane n carries bits 32n+31 to 32n of each flit, and the eight words
of a flit are sent in the same word slot on every lane.

The sender places a MARKER on all eight lanes in the same word slot once every
1024 word slots, and IDLE words are not counted in that interval. Lanes whose
clocks differ by up to 600 ppm drift apart by one word every 1,667 words, so the
sender must keep every lane within one word of every other lane by inserting
IDLE words on a faster lane. Without this rule the lead of one lane grows
without limit and no buffer depth holds it. The block's transmit lanes carry
a MARKER slot every 1024 ``tx_clk`` cycles, IDLE slots counted.

``lane_rx`` drops IDLE words at the write side and writes data and MARKER words
into its elastic buffer. A word that arrives with the buffer full is dropped and
sets the lane's sticky overflow flag. The deskew logic keeps a two-word register
ring per lane in front of its alignment decision, so that the decision drives
neither the buffer pointers nor wide enables.

The deskew logic starts unaligned. While unaligned, a lane whose head word is not
a MARKER is popped and discarded, and a lane whose head is a MARKER waits. When
every lane's head is a MARKER, all eight are popped together and the lanes are
aligned. A lane that waits fills its buffer, and the occupancy that the core
sees lags the writer by both pointer synchronizers, so the wait is timed
instead. The time starts in the first core cycle in which a lane whose head is
a MARKER is not popped, aligned or not, so the cycles in which the aligned pops
stop for a lane that has fallen behind and the mixed slot described below both
count. When it reaches ``EB_DEPTH`` - 4 core cycles (6 at depth 10, 8 at depth
12), every waiting lane drops its MARKER and the search goes on to the next
marker slot. A legal lead of four words (three of skew and one of drift) locks
within five core cycles, so it never reaches the limit.

That limit holds only for a lane whose buffer held no lead when the wait began.
A lane counts as such once the core has seen its buffer empty while unaligned,
as after a reset or a search that has discarded words for some time. A lane
that was aligned still holds its share of the lane skew until then. Any wait
in which such a lane waits at its MARKER ends at the lead limit of
``EB_DEPTH`` - 8 core cycles (2 at depth 10, 4 at depth 12) unless the wait can
still be a one-word slip, as described below. While any lane is held in reset
no lane waits, and the waiting lanes drop their MARKERs at once.

Once aligned, all eight lanes are popped together whenever every lane holds a
word. A pop of eight data words forms a flit. A pop of eight MARKER words is a
marker slot and forms no flit. A data word carrying the MARKER pattern beside
MARKER words on other lanes is a MARKER whose control flag was lost, so that slot
is also a marker slot. Any other mix of MARKER and data means that a lane has
slipped, for example because an IDLE was taken as data or a data word as IDLE.
That slot is not taken: in the same cycle its data words are discarded, the
realign event is counted, and the logic returns to the unaligned state. Its
MARKER words are kept while the slot can still be a one-word slip. With four or
more MARKER words every data lane's next word must already be in its ring and
be its MARKER. With fewer, a data lane's next word may also not have arrived
yet, and the lanes then wait while no lane shows another data word. A lane one
word behind or ahead is realigned within a word or two, and the lanes already at
their MARKER lose one core cycle of pops. Otherwise the MARKER words are
dropped with the data words once the wait reaches its limit, at the mixed slot
itself if the lead limit has already passed. A MARKER lost on one lane (received
as an IDLE) is such a case. A slip that the waiting rule cannot resolve is
realigned at the next marker slot, within one marker interval. Flits lost meanwhile are recovered by
the link layer's replay. A lane held in reset also returns the logic to the
unaligned state.

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Link header
   * - 95:32
     - Transaction header
   * - 223:96
     - Payload
   * - 255:224
     - CRC-32 over bits 223:0

The CRC uses the polynomial ``04C11DB7``, is preset to all ones, takes the data
bits from bit 223 down to bit 0, and is sent inverted. The remainder's bit 31 is
flit bit 255. This is CRC-32/BZIP2 over the 28 bytes taken from bits 223:216
down, whose check value is ``FC891918``.

Link header
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Flit type: 0 CTRL, 1 DATA, 2 RESTART, 3 reserved (the flit is discarded)
   * - 11:2
     - Sequence number, DATA flits only
   * - 12
     - NAK flag (ACK when clear), or in a RESTART flit the acknowledge flag
   * - 22:13
     - ACK or NAK sequence number
   * - 24:23
     - Virtual lane of the credit field
   * - 31:25
     - Cumulative credit units returned for that virtual lane, modulo 128

An ACK with sequence number A says that every DATA flit up to and including A
was received. A NAK with sequence number N says the same of N and asks for a
replay from N+1. The credit fields of consecutive flits take the virtual lanes in
turn. Credit is returned in units of eight flits, and the count is cumulative, so
a lost or corrupted flit loses no credit.

Transaction header
~~~~~~~~~~~~~~~~~~

Bit numbers count from flit bit 32.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Opcode: 1 READ, 2 WRITE. A response sets bit 3.
   * - 15:4
     - Host transaction ID
   * - 17:16
     - Virtual lane
   * - 21:18
     - Status: 0 OK, 14 model reset error, other values as returned by the model
   * - 37:22
     - Byte enables
   * - 63:38
     - Address in 16-byte units

The block passes the host's transaction header to the model unchanged. The
response flit carries the request's header with bit 3 of the opcode set and the
status field replaced by the response status, and the model's response data as
its payload (zero for status 14).

Link layer
----------

Sequence numbers are 10 bits wide and only DATA flits carry one. After a core
reset and the restart handshake, both directions start with sequence number 0,
nothing acknowledged, cumulative credit counts of 0, and 64 flits (eight units)
of credit for each virtual lane. Until the first DATA flit is accepted, the ACK
field carries 1023.

Pipelines
~~~~~~~~~

The receive path takes six core cycles from the elastic buffer pop to the
receive-buffer write: the deskew ring, the flit register, CRC stage 1, CRC stage 2
with the sequence check, the link decision, and the write. The transmit path
takes five cycles from a grant to the transmit FIFO write: the tag-store read of
header and read payload in the cycle after the grant, the flit build with its
sequence number and replay-buffer write, the link header with CRC stage 1, CRC
stage 2, and the FIFO write. CRC stage 1 forms one partial remainder for each 56-bit
quarter of the 224 bits, and stage 2 adds the four.

Receive rules
~~~~~~~~~~~~~

A flit with a bad CRC is discarded and counts as a gap, but a NAK is raised
only while the link is up. A flit of the reserved type with a good CRC is
discarded without a NAK. Header fields of a good
CTRL or DATA flit are accepted only when they move forward within the window:

* an ACK of A when A lies 1 to (next sequence number - 1 - acked) ahead of the
  last accepted ACK, modulo 1024,
* a NAK of N when N lies 0 to that same distance ahead,
* a credit count when it lies 1 to 8 units ahead of the last accepted count for
  its virtual lane, modulo 128.

Any other value is stale or corrupt and is ignored. An accepted NAK also
acknowledges its sequence number. The header fields of a good DATA flit are
judged whatever its own sequence number turns out to be. A good DATA flit whose
sequence number is the expected one is accepted when its receive buffer has room.
A DATA flit 1 to 255 ahead of the expected number shows a gap and is discarded.
Any other sequence number is a duplicate and is discarded without a NAK. A DATA
flit for a full receive buffer breaks the credit rule and is treated as a gap.

A gap raises a NAK request carrying the last accepted sequence number. A NAK is
sent once for each gap: after it has been sent, no other NAK is raised until an
in-sequence DATA flit is accepted. The NAK flag is set in exactly one flit
header. A lost NAK or ACK is recovered by the host's replay timer.

Transmit rules
~~~~~~~~~~~~~~

Every flit, new, replayed or CTRL, gets its link header from the current state
when it reaches the header stage: the last accepted sequence number, the NAK flag
if a NAK is pending, and the next virtual lane's cumulative credit count. The
replay buffer therefore holds only bits 223:32 and the sequence number, and a
replayed flit never carries a stale NAK or a credit count that moves backwards.
A NAK counts as sent only when the flit that carries it is written into the
transmit FIFO, and a flush of the CRC stages leaves it pending.

A CTRL flit is sent when no DATA flit is ready and the transmit FIFO and the
pipeline together hold at most four flits, or when a NAK is pending and the build
stage is empty, so that ACK and credit keep flowing without filling the FIFO
with CTRL flits. The NAK flag goes into the first header built while the NAK is
pending and no flit carrying it is already in the header or output stage, and
that header's sequence field is the NAK's. The credit field's virtual lane
advances with every CTRL or DATA header, flushed ones included.

A host NAK of N stops new grants, drops the flits still in the build, header
and CRC stages, and replays every DATA flit from N+1 to the newest one. A flit
already in the output register is still written. A DATA flit in the build stage
still completes its replay-buffer write and is replayed from the buffer. A NAK
and a timeout in the same cycle count as the NAK, and a new NAK or timeout during
a replay restarts it. An ACK accepted in the cycle in which the timer reaches
``REPLAY_TIMEOUT``, or in the next cycle, in which the timer replay would start,
counts ahead of the timeout: the timer restarts and no replay is started or
counted. A replay does not skip flits that a newer ACK has covered,
and the host discards them as duplicates. The first
replayed flit is written into the transmit FIFO within 10 core cycles of the NAK
decision, and an RTL assertion holds this. When flits are unacknowledged and the
ACK has not moved for ``REPLAY_TIMEOUT`` core cycles (register 02, 1024 after
reset, 0 turns the timer off, and a write of 1 to 15 stores 16), the block replays from the oldest
unacknowledged flit. The replay starts two cycles after the timer reaches
``REPLAY_TIMEOUT``, so with no ACK accepted consecutive timer replays are
``REPLAY_TIMEOUT`` + 2 core cycles apart. The timer restarts on an accepted ACK,
on every replay and whenever nothing is unacknowledged. No new DATA flit is sent while 255 flits are
unacknowledged. The scheduler may grant only while the transmit FIFO has three
free entries beyond the flits already committed to it.

Restart handshake
~~~~~~~~~~~~~~~~~

After a core reset the link is down. The block sends RESTART flits with the
acknowledge flag clear and discards every other flit. When it receives any
RESTART flit it sends RESTART flits with the acknowledge flag set until the link
is up. It then waits for an answer, which is a RESTART flit with the acknowledge
flag set or a good CTRL or DATA flit, since only an end that is up sends those.
The first RESTART flit received can itself be the answer. The link is up once
the answer has arrived and at least one RESTART flit with the acknowledge flag
set has been written into the transmit FIFO after it, and normal flits follow.

The host follows the same rules. An end that is up ignores RESTART flits with
the acknowledge flag set, and a peer still waiting for its answer comes up on
the next CTRL flit, so the handshake completes even when every acknowledged
RESTART from one end is corrupted on the wire, once the other end has received
a RESTART flit from it. On a RESTART flit with the flag
clear the host discards its own link state (sequence numbers, replay buffer and
credit) and outstanding requests. While the link is up the block ignores every
RESTART flit, so a host that restarts on its own must have the block's core
domain reset by the chip.

Model checking
~~~~~~~~~~~~~~

Two Murphi models, run by ``make model`` outside CI, check these rules at the
smallest sizes at which requests collide. Each runs in under four minutes on four
threads.

The link protocol model (``model/link_protocol.m``, 2,392,254 states) has the
block and the host follow the same rules over lanes that lose or corrupt a flit
at most twice. Sequence numbers run modulo 4 with a window of 2, two virtual
lanes have a one-flit buffer and credit modulo 2, and every header carries how
far its value lags its source, so that each window check is exact and any
aliasing at these small sizes fails an assertion. It checks in-order
exactly-once delivery, no credit overrun, no accepted field moving backwards, no
NAK flag without a pending NAK, no lost NAK, and that both ends can always reach
a state with everything acknowledged. It leaves out the restart handshake, CRC
arithmetic, lane buffering and a header stage on the host side, and the block's
timer does not expire while its one header stage holds a flit.

The transmit pipeline model (``model/tx_pipeline.m``, 883,456 states) steps the
grant, the tag-store read slot, the build, header and CRC stages and the FIFO
write one core cycle at a time, with a FIFO of 8 entries whose writer sees pops
through a two-cycle synchronizer. It checks FIFO overflow, FIFO order, replay
buffer overwrite, host credit below zero, a NAK flag on more than one flit, lost
NAKs, that the pipeline can drain, and the 10-cycle limit from a host NAK to the
first replayed flit, whose worst case is 7 cycles when no FIFO room is awaited.
Head readiness is a free input, and tag moves and response writes that wait for
the read slot are left out.

The models found these faults in the rules as first written, and the rules above
are the fixed ones. ``make model-variants`` restores each old rule and requires
the model to fail.

.. list-table::
   :header-rows: 1

   * - Old rule
     - Counterexample
     - Rule now
   * - The replay buffer keeps the first header
     - A replayed flit resends an old NAK, and an old credit count aliases as a
       forward move
     - Every header is rebuilt at the header stage
   * - A NAK counts as sent when its header is built
     - A host NAK flushes the flit carrying it and the gap state blocks any new NAK
     - The NAK counts as sent at the FIFO write, and a flush leaves it pending
   * - The NAK flag is set while the NAK is pending
     - The flag lands on several flits
     - The flag is set only when no flagged flit is in a later stage
   * - The replay starts after the flits in flight
     - A flit numbered in the NAK cycle reaches the FIFO before the replay
     - New flits are numbered and stored but dropped while a replay starts, and a
       new replay start drops replayed flits in the read and build stages
   * - The window counts numbered flits
     - A granted flit not yet numbered overwrites an unacknowledged entry
     - Granted flits not yet numbered count in the window
   * - The timer runs on through a replay
     - The timer restarts the replay again and again
     - Every replay start and accepted NAK restarts the timer, and a write of 1
       to 15 to ``REPLAY_TIMEOUT`` stores 16, since a shorter timeout starts the
       replay again before its first flit can be acknowledged
   * - Only new grants wait for FIFO room
     - A CTRL flit for a pending NAK or a replay read overflows the FIFO
     - Every flit entering the pipeline needs room for all flits in flight

Credit and virtual lanes
------------------------

The block's receive buffers hold 64 flits per virtual lane. It returns one credit
unit to the host for every eight flits that the tag tracker moves out of a
buffer. The host's buffers are taken to hold 64 flits per virtual lane as well.
The response scheduler keeps the host's credit per virtual lane in flits, adds
eight for each accepted credit unit and charges one for each grant, in the same
cycle as the grant, so back-to-back flits see current credit. The count
saturates at 255 flits, and credit that the host returns beyond that is dropped.
A host whose buffers hold 64 flits never comes near it.

Tags
----

The tag tracker holds 256 tags. Each virtual lane has eight tags reserved and the
other 224 are shared. A lane that holds fewer than eight tags may always take one.
A lane that holds eight or more may take one only while fewer than 224 shared
tags are in use. A lane whose host credit is withheld can therefore never take
the tags that another lane needs to make progress.

Responses leave in order within a virtual lane and in any order across lanes.
Each lane's order list holds its tags in the order their requests were moved, and
the scheduler considers only the oldest tag of each lane. The order lists and the
free list share one 256 x 8 link memory, and each lane keeps its four oldest tags
in registers, refilled one list step a cycle, so one lane can be granted in
back-to-back cycles. The tag tracker moves at most one request every two cycles,
which is eight times the model's rate. Moves never wait for the model.

The cycle after a grant belongs to the transmit read of the header, write payload
and read payload SRAMs. The response status is kept in the low bits of the write
payload word, which is no longer needed once the request has gone to the model,
so a response write uses both payload SRAMs. The priorities on the three SRAMs
are the transmit read, then the response write, then the move, then the model
bridge's read. A tag is marked done one cycle after its response is written, and
its lane's head shows it ready two cycles after that. A response is taken only
for a tag that has been sent to the model and is not done. Any other response is
dropped.

Model interface
---------------

Requests and responses are two 128-bit beats each, on valid and ready streams
clocked by ``model_clk``. The first beat of a request carries the tag in bits
127:120, the kind in bits 119:116 (1 REQUEST, 2 FLUSH) and the transaction header
in bits 63:0. The second carries the payload and has ``model_req_last`` set. The
first beat of a response carries the tag, the kind (1 RESPONSE, 2 FLUSH) and the
status in bits 115:112. The second carries the data and has ``model_rsp_last``
set.

The model bridge reads the tag store once for each beat, and requests of
different virtual lanes take turns. After a core reset or a model reset the
first request sent is FLUSH. The model must answer FLUSH only after it has
answered or dropped every older request, and answers it with the FLUSH's tag.
The FLUSH's tag is a count of the FLUSHes started since power-up, modulo 256.
The count is kept in the core domain and survives a core reset and a model reset
alone. It is cleared only when a core reset comes while the core sees a model
reset through its synchronizer, as at power-up. Every FLUSH that the model can
still hold was started before the latest one, so with each reset asserted alone
the latest FLUSH shares its tag with a held one only if 255 FLUSHes or more were
started between them. The model side keeps the tag of the latest FLUSH it has
taken. The block waits for the answer to the latest FLUSH, the first FLUSH
answer that starts after the latest FLUSH has left the block and carries its
tag. It discards every response that arrives before that answer and sends no
other request until it arrives, so a response from before a reset can never
complete a newer request that reuses its tag. Any other FLUSH answer loses its
kind in the model domain or fails the core side's compare, and is discarded.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its domain. Registers behind the
synchronizer use a synchronous reset and datapath registers have none. In test
mode the synchronizers are bypassed. No port accepts a transfer while the logic
behind it is in reset. The model port follows a model reset at once, and a core
reset only once the FIFO reset request has crossed into the model domain, so
beats can still move on the first two or three ``model_clk`` edges after
``core_rst_n`` falls.

Each two-clock FIFO (the eight elastic buffers, the transmit FIFO and the two
model FIFOs) resets as one unit. The reset of either side is synchronized into
the other, and both sides hold, with ready and valid low and lane words dropped,
until both pointers are clear.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears the link layer, receive buffers, tag tracker and registers, and the
       core side of every two-clock FIFO with its other side. The link restarts
       with the restart handshake, and the model bridge sends FLUSH before any
       request. Requests and responses held in the block are lost. The FLUSH
       count is kept.
   * - ``rx_rst_n[n]``
     - Clears lane n's elastic buffer. The deskew logic realigns at the next
       marker and flits lost meanwhile come back by replay.
   * - ``tx_rst_n``
     - Clears the transmit FIFO and the lane registers. The lanes send IDLE until
       the FIFO is clear, and the host recovers the lost flits by NAK or timeout.
   * - ``model_rst_n``
     - Clears both model FIFOs. Every request that the model bridge has taken
       from the tag tracker and that is not yet answered is answered to the host
       with status 14, whether or not it reached the model (a request that
       arrives just after ``model_rst_n`` falls can be among them). FLUSH is sent
       before the next request, and requests taken later wait for its answer.
   * - ``ring_rst_n``
     - Clears the ring node alone.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup and hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 889 ps
     - 26.67 ps, 8 ps
   * - ``rx_clk_0`` to ``rx_clk_7``
     - ``rx_clk[7:0]``
     - 999.7 ps (1.0 GHz + 300 ppm)
     - 30 ps, 8 ps
   * - ``tx_clk``
     - ``tx_clk``
     - 1000 ps
     - 30 ps, 8 ps
   * - ``model_clk``
     - ``model_clk``
     - 8.0 ns
     - 240 ps, 8 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10.0 ns
     - 300 ps, 8 ps
   * - ``scan_clk`` (shift only)
     - every clock port
     - 10.0 ns
     - 300 ps, 8 ps

The functional clocks are asynchronous to each other. Every crossing is a Gray
pointer, a synchronized level or toggle, or data held stable and qualified by a
synchronized signal, and is bounded in the constraints by a maximum delay of
700 ps with clock latency ignored and no hold check. The two modes are ``func``
and ``shift``. In ``shift`` every clock port carries the 100 MHz scan clock and
``scan_en`` and ``test_mode`` are 1.

Sizes and margins
-----------------

The link carries 8 x 32 bits at 1.0 GHz, one flit a nanosecond, which is 88.9%
of the core's one flit per 889 ps cycle, so the core never holds back the lanes.

Elastic buffer depth. A buffer must hold the lane-to-lane skew (three words in the
testbench), the one word that the IDLE rule lets two lanes drift apart, and the
pointer synchronizer latency in both directions (two core cycles to see a write
and two lane cycles to see a read, with a cycle of phase on each, about five
words). That is nine words, so ``EB_DEPTH`` is 10. A lane that waits at its
MARKER with no lead in its buffer is held to the same nine words by the wait
limit of ``EB_DEPTH`` - 4 core cycles. An aligned lane already holds its lead,
less the two words of its deskew ring, so the earliest lane has room for only
about two words more. The stop of the pops before a mixed slot, the mixed slot
and the lead limit of ``EB_DEPTH`` - 8 core cycles together keep within that,
and a lane reset ends every wait at once. Depth 12 also meets the budget, with
two more words in each case, but adds about 180 cells a lane, so ``EB_DEPTH``
stays at 10. Depths below 10 are not allowed: at 9 or less the wait limit falls
to the longest legal wait.

The testbench's lane reset run holds a lane in reset across a marker slot,
resets lanes 0 to 16 word slots before a marker slot, and releases the resets
in a fixed order around the first marker slot. The lane flag run loses a MARKER
on one lane with every lane on one clock and no skew, and the skew run with
three words of skew. Each checks that no buffer overflows, at depth 10 and, by
``make bench-depth12``, at 12.

Block size. The first estimate was about 50,000 placed instances. The
synthesized netlist holds 68,755 standard cells and 13 macros. The tag tracker
is about half of it (33,444 instances), and 23,442 of those are its 256-entry
linked tag list and the 256-way selections that read the list and the done
flags. 15,769 cells are flip-flops. Placement, clock trees and repair bring the
block to about 74,000 standard cells, tap cells and fill not counted (74,864 in
the release run r5 with 2,346 hold buffers, 74,284 in run r1, 81,232 in run
full-2). In r1 the additions are 2,299 hold
buffers at the 8 ps hold margin and the post-route repair (9,535 at the 18 ps
margin of full-2), 2,579 clock tree cells with their dummy loads, 1,403 port
buffers, 310 macro wrapper cells, and 5,000 repair buffers and clones in place
of the 6,107 buffers from synthesis. The breakdown by unit and cell class is in
the runs record *Planned size against run full-2*, with r1's totals in its
last section.

Replay buffer. The 220 ns round trip holds 220 flits at one a nanosecond. 256
entries cover it with 36 to spare, and the window of 255 unacknowledged flits
fits the 256-entry buffer.

Receive buffers. 64 flits per virtual lane give eight credit units, the most the
host can be owed at once.

Tags. The model side carries one 128-bit beat per 8 ns cycle each way, so a
request or response of two beats takes 16 ns, and 256 tags cover a model latency
of 4.1 us at full rate. Eight tags reserved per lane leave 224 shared.

Transmit FIFO. The FIFO must hold the flits in the transmit pipeline after a
grant (five) and cover the pointer round trip (about four flits), and replay
bursts must run at the full lane rate. 16 flits cover this with margin.

Throughput. The link side takes and sends one flit per core cycle. The model side
sustains one beat per ``model_clk`` cycle each way. The testbench's workload
measures this as beats per 1000 ``model_clk`` cycles, which must be 1000.

Floorplan
---------

The outline is near square, taller than wide (height over width 1.0 to 1.3), with
the long side on the west edge against the PHY. It is set from the first
synthesis, scan flops in, at 52% utilization of cells and macros over the core.
The core is filled in bands from west to east in the order of the request flow.

.. list-table::
   :header-rows: 1

   * - Band (west to east)
     - Contents
   * - Lane band
     - Eight lane slices in PHY bump order, lane 0 at the south, each with its
       ``lane_rx``, its own ``rx_clk`` tree and its transmit registers
   * - Link band
     - ``lane_deskew``, ``link_rx``, the receive buffer ports and the transmit FIFO
   * - Macro block
     - The four receive buffers stacked north to south with pins facing west, and
       back to back with them the two replay buffers with pins facing east
   * - Tag band
     - ``tag_tracker``, ``rsp_sched``, ``link_tx``
   * - Payload column
     - Write and read payload SRAMs, pins facing west
   * - Model band
     - A 12 um channel with ``model_bridge``, then the header SRAM and the four
       register files in one column with pins facing west, then the port buffers
       along the east edge

With the trial synthesis (69,205 cells and 22,968 um2 with the macros) the
core is 196.02 um wide and 237.6 um tall (height over width 1.21) inside a die
of 198.18 x 239.76 um, which gives 52.9% at the floorplan. The lane band is
20 um wide, the link band 33 um, the tag band 26 um and the east port strip
6 um, and the model channel takes what remains, at least 12 um. The outline is
fixed at RTL freeze (see RTL freeze below).

The trace bus runs over the macro block on M5 and M7, with its first stage in a
strip at the north end of the replay column and its second in a strip at the
south end. Each macro's pin edge faces its logic with a channel of at least 10 um
for hold buffers, and macros keep a 2 um halo. Signals route on M1 to M7, and
M8 and M9 carry power.

The power grid has the standard-cell rails on M1 and M2, a mesh of M5 and M6
straps at 5.4 um, sparse M7 straps at 10.8 um joining M6 to M8, and M8 and M9
straps of 1.6 um at a 10 um pitch over the whole core, macros included. The
block is fed at the chip's bump sites over it: each rail's bumps on a 50 um
pitch, the other rail's offset by half a pitch, with a 16 um pad at each, so
that VSS has 16 sites over the block against VDD's 20 and its nearest site to
the south-west corner is about 35 um away. Run full-1, with M8 and M9 at a
20 um pitch, read 3.28% of static drop on VSS there against the 3% limit; the
pitch was halved for that.

Clock trees
-----------

``core_clk`` enters at the middle of the south edge and feeds one tree over the
link, tag and model bands, the nine single-port SRAMs, the core side of the
register files and both trace strips. The SRAM clock pins are taken off before
the tree is built and joined to the register tree after it. Each ``rx_clk[n]``
enters in its lane's slot on the west edge and has its own short tree inside its
slice, so that the 60 ps minimum input delay holds with few delay cells.
``tx_clk`` enters at the middle of the west edge and runs a spine through the
lane band. Every tree meets a skew of at most 80 ps and an insertion delay of at
most 350 ps at both corners.

The trees are built of SLVT buffers (BUFx24, BUFx16f and BUFx12f). Skew is
measured as the latest minus the earliest arrival of the rising edge at the
clock pins of the flip-flops, latches and macros of a clock, and insertion as
the latest arrival, each at one corner with only that corner's Liberty loaded.

``core_clk`` has a trunk of its own ahead of the tree builder. A BUFx24 at the
port drives the tree, and a second one starts a trunk that runs north beside the
macro columns to the transmit FIFO clock gates, each moved to the middle of its
registers, and to a buffer in the middle of the lane and link band registers,
which get a tree of their own. Left to itself the tree builder rooted
``core_clk`` in the middle of the block and reached the west bands over leaf
wires of up to 117 um, around the receive and replay buffers (109 ps of skew and
443 ps of insertion at SS in run ``pass-1``). With the trunk, run ``full-1``
measured 97.2 ps of skew and 363.8 ps of insertion at SS after extraction, still
over the 80 ps and 350 ps targets.

Every clock net that drives other clock buffers or gates is routed on M6 and
M7, and the trunk's two long nets are three times the minimum width (0.096
um) and twice the spacing there. A width of twice the minimum is an even
multiple, which the deck's M6.W.3 and M7.W.3 forbid (run r4f's drc). On M4 and M5 the router took the trunk's first net over 152 um for 124
um of span, and routing made the branches behind the trunk 20 to 27 ps later
than the clock tree stage had estimated (run r1, see *Where routing adds
core_clk skew* in runs). With these settings a trial detailed route of the
block (run route-trunk-rule-1, before any ECO) read 57.6 ps of skew and 311.4
ps of insertion at SS after extraction, and 48.1 and 227.3 ps at FF. Run r4,
the first full run with them, read 55.9 and 309.5 ps at SS and 49.2 and 228.2
ps at FF on its final database after the ECO's full reroute, every tree
passing at both corners. The release run r5, with the 0.096 um trunk, read 57.0
and 308.8 ps at SS and 51.4 and 229.1 ps at FF.

Four more steps balance the tree. Every clock gate is an ICGx5 in SLVT, since an
ICGx1 took 46 ps to drive the first buffer of its tree. The two register file
clock gates of the model bridge are taken off the root net before the tree is
built, because the tree builder counts them as macros and gives every register
on a split root one more level (33 ps), and each is hung afterwards on the tree
net that brings its register files nearest the middle of the balancing window.
Each SRAM clock pin joins the net of the nearest leaf buffer of its clock. Last,
every leaf whose latest register is more than 40 ps ahead of the latest
``core_clk`` register gets a BUFx4f delay ahead of its buffer, twice at most. On
run full-2's placement this gave 45.3 ps of skew and 330.4 ps of insertion at
SS and 39.1 and 242.6 ps at FF at the clock tree stage, before routing (see
*core_clk tree, second design* in runs).

Synthesis
---------

Synthesis keeps the RTL's register names, so that the layout can be compared with
the RTL register by register. Arrays are mapped to registers before the memory
passes can fold neighbouring elements into wider words (the stock flow stored the
six 16-bit error counters as three 32-bit words), and equal registers are not
merged until they are mapped. This costs 42 flip-flops.

Scan
----

Every register but those of the reset synchronizers is a scan flip-flop, stitched
by location into 16 chains, with a lockup latch where a chain crosses from one
clock tree to another. No chain ends on a synchronizer's first stage. The scan
ports stand in the RTL with ``scan_out`` tied low until the chains are stitched.

During shift the tester holds ``scan_en`` and ``test_mode`` at 1 and observes
``scan_out`` alone. With ``scan_en`` at 1 every scan flip-flop takes its SI pin
and every clock gate is open, and with ``test_mode`` at 1 each reset synchronizer
is bypassed. The ``shift`` mode therefore times only the scan paths: ``scan_in``
to the first flip-flop of each chain, the SI pins, the lockup latches and the
last flip-flop to ``scan_out``. The D pins, the clock gate enables, the
synchronizer flip-flops, the memory inputs and the functional outputs are timed
in ``func`` only. Sign-off proves the exception on the clock gate enables, and
lists those on the D pins, the synchronizers and the memories as not proved.
The scan shift simulation covers these three. It shifts a pattern through every
chain of the final netlist, with the memory and clock gate models in, while it
forces a fresh random value in every cycle onto the D input inside each scan
flip-flop, the output of each synchronizer flip-flop and the read data of each
memory, and it checks the pattern at ``scan_out``. The exception on the
functional outputs rests on the tester observing ``scan_out`` alone. No capture
mode is timed: a capture cycle at the scan clock across all twelve trees would
meet hold misses of about 270 ps between trees.

Verification
------------

The self-checking testbench (``courser_spa_tb``) was written from this
specification. Its host model follows the link rules above, with its own replay
buffer and timer, and fails on any field from the block that moves backwards. Its
lane model applies per-lane skew and ppm and the IDLE rule, its endpoint answers
in any order and honours FLUSH, and its scoreboard checks every response for
transaction ID, virtual lane, opcode, status, payload, exactly-once delivery and
order within a lane. Runs with no injected fault must also show a clean link: no
bad CRC, gap, duplicate or NAK at the host, and zero error counters in the
registers.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Sustained traffic on all four lanes past 256 requests and past the replay
       buffer's wrap, printing ``FIGURE model_beats_per_kcycle``, then requests
       spaced around the model round trip so that a lane's next tag move meets
       the grant of its last tag
   * - ``skew``
     - 0 to 3 words of lane skew at up to 300 ppm each way with the IDLE rule,
       with the peak elastic buffer occupancy read back per lane
   * - ``reset_core``, ``reset_lane``, ``reset_tx``, ``reset_model``,
       ``reset_ring``
     - Each reset alone in mid-traffic, with a transfer in the first cycle after
       it ends
   * - ``link_errors``
     - CRC errors, lost and corrupted flits both ways, NAK and replay, stale host
       fields, a host NAK right after the block's own, a replay with the
       transmit FIFO full, and a clear of each error counter that leaves the
       next one unchanged
   * - ``lane_flag``
     - Lost MARKER flags on every lane, slips on four lanes, marker-pattern data
       and a false MARKER in mid-flit
   * - ``credit``
     - Host credit withheld on two lanes until a third lane's response, a credit
       overrun by the host, test mode set, and more host credit than the
       255-flit count holds, released in steps during a burst of responses
   * - ``tx_full``
     - Response bursts during tag moves with the transmit clock stopped, status 14
       and 6 with data, ring register access and the trace bus latency
   * - ``core_stall``
     - Three batches of 48 requests answered by the endpoint while ``core_clk``
       is stopped and the host lanes send IDLE, so that the response FIFO fills
       past 32 beats at three pointer positions and the block pushes back on the
       response stream; every response must reach the host after the restart

The mutant check catches 29 of 30 mutants over all modules and 19 of 20 in
control logic (run ci-31, commit 97e44e8). Two survivors are left. A register file read enable stuck at 1 changes nothing in
functional mode, because the macro's read clock is gated by the same read
condition, so it ticks only when the enable is already set; it shows only with
``scan_en`` at 1. One term of a lane buffer's reset handshake (``a_cleared``)
differs only on the first lane clock edge after the lane's own reset, where the
write pointer is cleared on that same edge. The mutant can then keep one more
word after a lane reset, and this specification does not fix how many words a
lane reset drops, so no run can fail on it. A scratch testbench of the elastic
buffer alone, with about 24,000 random resets on both sides over six seeds, saw
that early release 400 to 620 times a seed and no stale, repeated or
out-of-order read. Bit 5 of the response FIFO read pointer, which survived the
eleven earlier runs, is caught by ``core_stall``.

Over all twelve runs the RTL's lines are 99.55% covered and its branches 97.89%
(the sign-off command's coverage check in run ci-31, commit 97e44e8). The ten
branch arms not reached are these. In ``model_bridge`` the wait arms of
``req_room`` in the flush header state and of ``mb_rd_valid`` in the write
header and data states are entered only when those signals are already set,
and the default arm of the three-state response state machine is never taken.
In ``link_tx`` the LINK_ACKING state and the branch into it are never reached,
since the first RESTART that the block decodes in the bench always carries the
acknowledge flag. In ``lane_deskew`` the wait count never stops at its ceiling
of 15, since no lane stops the pops that long, and no bench run ends a wait at
the mixed slot itself (ci-30's bench, before the skew run's slips were moved
behind idle slots, did). They are not excluded from the figure.

RTL freeze
----------

The RTL was frozen at commit da615a9, and the first full pass (run ``pass-1``)
was built from it. Release 1.3 changes it for failing testbench items: the
``REPLAY_TIMEOUT`` rule (commit 61143cc) and the restart, replay timer, model
port and deskew repairs (commits 7e0d4c6 and 9ec7bf8), and release 1.4 the
deskew wait and the FLUSH tags (commit da6e5ef). The outline stays as
fixed at the freeze. The outline and utilization at the freeze, from that run's
floorplan:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 198.18 x 239.76 um, 47,515.6 um2
   * - Core
     - 196.02 x 237.60 um, 46,574.4 um2, height over width 1.212
   * - Utilization at the floorplan
     - 52.92% (11,167.9 um2 of cells and 13,480.9 um2 of macros)

A later change to the RTL needs a reason from a report, a review or a failing
test, named in its commit. Coverage has been part of CI since the freeze.
