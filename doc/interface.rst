Courser-SPA interface
=====================

This is what can be seen at the ports of ``courser_spa`` and in its registers.
Formats of the lanes, flits and headers, and the link rules, are given in
*Courser-SPA design plan* (sections Lane format and deskew, Flit format, Link
layer, Model interface and Resets) and are not repeated here. Times are at the
pins. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - Core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - Core domain reset, active low
   * - ``rx_clk``
     - in
     - 8
     - 
     - west
     - Recovered clock of each lane, 1.0 GHz within 300 ppm
   * - ``rx_rst_n``
     - in
     - 8
     - async
     - west
     - Reset of each lane's receive side, active low
   * - ``rx_valid``
     - in
     - 8
     - ``rx_clk[n]``
     - west
     - A word is present on lane n
   * - ``rx_ctl``
     - in
     - 8
     - ``rx_clk[n]``
     - west
     - Control flag of lane n's word
   * - ``rx_data``
     - in
     - 256
     - ``rx_clk[n]``
     - west
     - Lane n's word in bits 32n+31:32n
   * - ``tx_clk``
     - in
     - 1
     - 
     - west
     - Transmit clock, 1.0 GHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - west
     - Transmit domain reset, active low
   * - ``tx_ctl``
     - out
     - 8
     - ``tx_clk``
     - west
     - Control flag of each transmit lane's word
   * - ``tx_data``
     - out
     - 256
     - ``tx_clk``
     - west
     - Transmit lane n's word in bits 32n+31:32n, one word every cycle
   * - ``model_clk``
     - in
     - 1
     - 
     - east
     - Model clock, up to 125 MHz
   * - ``model_rst_n``
     - in
     - 1
     - async
     - east
     - Model domain reset, active low
   * - ``model_req_valid``, ``model_req_ready``
     - out, in
     - 1, 1
     - ``model_clk``
     - east
     - Request stream handshake
   * - ``model_req_data``, ``model_req_last``
     - out
     - 128, 1
     - ``model_clk``
     - east
     - Request beat, and the flag on the second beat of a request
   * - ``model_rsp_valid``, ``model_rsp_ready``
     - in, out
     - 1, 1
     - ``model_clk``
     - east
     - Response stream handshake
   * - ``model_rsp_data``, ``model_rsp_last``
     - in
     - 128, 1
     - ``model_clk``
     - east
     - Response beat, and the flag on its second beat
   * - ``trace_in``
     - in
     - 272
     - ``core_clk``
     - north
     - Neighbour port's trace bus
   * - ``trace_out``
     - out
     - 272
     - ``core_clk``
     - south
     - ``trace_in`` delayed by exactly two ``core_clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     - 
     - south
     - Register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - Ring node reset, active low
   * - ``ring_in``, ``ring_out``
     - in, out
     - 16, 16
     - ``ring_clk``
     - south
     - Register ring words
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - south
     - Scan shift enable and test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``scan_clk``
     - south
     - Scan chain ends

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``rx_valid``, ``rx_ctl``, ``rx_data``
     - Valid from 60 ps to 400 ps after ``rx_clk[n]`` at the pin
   * - ``tx_ctl``, ``tx_data``
     - Output delay 350 ps, hold 30 ps, against ``tx_clk`` at the pin
   * - ``model_*``
     - 4.0 ns in and out from the mean register clock
   * - ``trace_in``, ``trace_out``
     - 490 ps in, 400 ps out
   * - ``ring_in``, ``ring_out``
     - 5.0 ns in and out
   * - ``scan_in``, ``scan_out``
     - Half the scan period in ``shift``

Model streams
-------------

A beat moves on a rising ``model_clk`` edge when valid and ready are both high.
The block holds ``model_req_valid`` and the beat until it moves. The block
sustains one beat a cycle each way while the model keeps ready and valid high.
Every request and every response is two beats, and the last flag marks the
second. The block counts beats, so a last flag on the wrong beat does not change
how beats are grouped, except on the first response beat after a model reset
(see below).

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Request
     - Response
   * - First
     - 127:120
     - Tag
     - Tag
   * - First
     - 119:116
     - Kind: 1 REQUEST, 2 FLUSH
     - Kind: 1 RESPONSE, 2 FLUSH
   * - First
     - 115:112
     - 0
     - Status
   * - First
     - 63:0
     - Transaction header
     - Ignored
   * - Second
     - 127:0
     - Payload from the host
     - Data for the host

The fields keep the flit's bit order: flit bit 32 is bit 0 of the first beat
(bit 0 of the transaction header), and flit bit 96 is bit 0 of the second beat.

The model must answer every REQUEST exactly once with the same tag, in any
order. Requests of different virtual lanes reach the model in turn, one lane
after another, and each lane's requests in the order the host sent them. The
model must answer FLUSH after every older request has been answered or dropped,
with the FLUSH's tag, in any order among the FLUSHes it holds.

A FLUSH's tag is the number of FLUSHes that the block has started since power-up,
modulo 256, this one included, so the first FLUSH after power-up carries tag 1.
A FLUSH lost to a reset before it reached the model still counts. The count is
kept through a core reset and through a model reset. It is cleared only when a
core reset is asserted while the core sees the model domain in reset, as at
power-up. The core sees a model reset from the first ``model_clk`` edge after
``model_rst_n`` falls until the third ``model_clk`` edge after it rises, each
time up to three ``core_clk`` cycles late. With each reset asserted alone, two FLUSHes therefore carry the same tag
only if at least 255 FLUSHes were started between them. The block's wait ends at
the first FLUSH answer whose first beat moves after the second beat of the
latest FLUSH and which carries that FLUSH's tag. Responses that arrive before that
answer, the answers to older FLUSHes included, and responses whose tag is not
outstanding are discarded.

``model_req_valid`` and ``model_rsp_ready`` are low from the moment
``model_rst_n`` falls, so no beat moves at a ``model_clk`` edge during a model
reset. A core reset reaches the model side through a synchronizer, so beats can
still move on the first two or three ``model_clk`` edges after ``core_rst_n``
falls. A request beat that moves then was queued before the reset, and its
answer is discarded before the FLUSH answer. A response beat that moves then is
lost with the FIFO. After either reset both signals stay low until both FIFOs
are clear.

A core or model reset can end the request stream after the first beat of a
request. The model therefore frames requests by ``model_req_last``: a request is
the two beats up to and including a beat with the last flag, and a beat before
them in the same group is the remainder of a cut request and is dropped. On the
response side the block counts beats in the model domain. The count survives a
core reset, so the second beat of a response whose first beat was cut by a core
reset is dropped. A model reset clears the count, and the first response beat
after it is placed by ``model_rsp_last``: with the flag set it is the remainder
of a response cut by the reset and is dropped, and without it a response starts.
The model must therefore set the last flag correctly on the first beat it sends
after a model reset. A response whose status is 14 carries zero data
to the host whatever the model sends.

Register ring
-------------

The ring carries one 16-bit word per ``ring_clk`` cycle. The node passes
``ring_in`` to ``ring_out`` with one cycle of delay. A frame is a command word
followed by a data word.

.. list-table::
   :header-rows: 1

   * - Command bits
     - Field
   * - 15
     - Frame start, 1
   * - 14
     - 1 write, 0 read
   * - 13:12
     - Node ID, 0 for this node
   * - 11
     - Accepted, set by the addressed node
   * - 10:8
     - 0
   * - 7:0
     - Register address

A frame for this node is accepted when the node has finished its previous access
and the core domain is out of reset. The node then sets the accepted bit. For a
write it takes the data word and passes it on unchanged. For a read it replaces the data word with the
result of the previous accepted read and reads the addressed register, whose
value is returned by the next accepted read frame. The held result is 0 after a
ring or core reset. A frame that is not accepted passes unchanged, and so does a
command word whose accepted bit is already set. An access accepted at ring cycle
k reaches the register by cycle k+4, and frames for this node must start at
least six ``ring_clk`` cycles apart. Frames for other nodes and words outside
frames pass unchanged. While the ring node is in reset ``ring_out`` is 0. After
``ring_rst_n`` rises, ``ring_out`` stays 0 for two more ``ring_clk`` cycles (the
synchronizer), and frames for this node then pass unaccepted until the node's
reset handshake with the core side ends, up to five ``ring_clk`` cycles after
the release. The node does not know the frame position after a release, so
``ring_rst_n`` must be released only while no frame passes the node.

A core reset reaches the ring side through a synchronizer, so a frame accepted in
the two or three ring cycles before the ring side sees it is dropped: a write is
lost and the next read returns 0. A ring reset in the middle of an access lets
that access happen once or not at all.

Registers
---------

Registers are 16 bits wide and live in the core domain. A core reset returns
them to their reset values. An event counter counts each core cycle in which its
event occurs, stops at ``FFFF`` and is cleared by a write of any value. An event
in the cycle of that write is not counted. Unmapped addresses read 0, and writes
to them and to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 00
     - ID
     - ro
     - C5A1
     - Block identifier
   * - 01
     - SCRATCH
     - rw
     - 0
     - Free for software
   * - 02
     - REPLAY_TIMEOUT
     - rw
     - 1024
     - Core cycles without ACK progress before a replay. 0 turns the timer off,
       a write of 1 to 15 stores 16, and 16 and above are stored as written. A read returns the
       stored value.
   * - 03
     - STATUS
     - ro
     - 
     - Bit 0 lanes aligned, bit 1 link up, bits 10:2 tags in use
   * - 04
     - CRC_ERRORS
     - counter
     - 0
     - Flits received with a bad CRC, including flits received while the link
       is down
   * - 05
     - SEQ_ERRORS
     - counter
     - 0
     - DATA flits discarded for a gap or a full receive buffer
   * - 06
     - NAKS_SENT
     - counter
     - 0
     - NAKs written into the transmit FIFO
   * - 07
     - NAKS_RECEIVED
     - counter
     - 0
     - Host NAKs accepted
   * - 08
     - TIMEOUT_REPLAYS
     - counter
     - 0
     - Replays started by the replay timer
   * - 09
     - REALIGNS
     - counter
     - 0
     - Times the lanes lost alignment. A lane reset is not counted.
   * - 0A
     - EB_OVERFLOW
     - ro
     - 0
     - Bit n set when lane n's elastic buffer overflowed, until a reset of the
       lane or the core
   * - 10 to 17
     - EB_PEAK
     - rw
     - 0
     - Highest occupancy of lane n's elastic buffer seen by the reader. A write
       clears it and tracking resumes in the next cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one address on one virtual lane
     - They reach the model in the order the host sent them, and their responses
       leave in that order. Which data a read returns is the model's ordering.
   * - Two requests to one address on different virtual lanes
     - The order in which they reach the model is free, and so is the order of
       their responses.
   * - A receive-buffer write and a tag move on one virtual lane in one cycle
     - The write goes first and the move waits a cycle.
   * - A response grant, a response write and a tag move on the header and read
     payload SRAMs
     - The read for the grant takes the cycle after the grant, then the response
       write, then the tag move, then the model bridge's read. A tag is marked
       done only after its response is written.
   * - A host credit update and a grant on one virtual lane in one cycle
     - Both count: the credit grows by eight for each new unit and drops by one.
   * - A host NAK while a replay runs
     - An accepted NAK restarts the replay from its own sequence number plus one.
   * - A host NAK arriving right after the block's own NAK decision
     - The block's NAK stays pending until a flit carrying it is written into
       the transmit FIFO, so it is still sent.
   * - A beat offered while the logic behind the port is in reset
     - Not accepted: ``model_rsp_ready`` is low and no request is offered while
       ``model_rst_n`` is low, and from the third or fourth ``model_clk`` edge
       after ``core_rst_n`` falls until both FIFOs are clear.
   * - A ring frame while the core domain is in reset
     - Not accepted: the frame passes unchanged.
