class scoreboard;

  typedef struct {
    logic [63:0]  header;
    logic [127:0] payload;
    real          sent_ns;
    bit           issued;
  } request_t;

  // traffic settings
  int budget [4];
  int read_percent;
  int pattern_percent;
  int overtake_limit;

  request_t outstanding [int];
  int       order [4][$];
  bit       aborted [int];
  bit       must_fail [int];
  int       addresses [$];
  bit       busy [int];
  bit       poisoned [int];
  logic [3:0] model_status [int];
  int       overtaken [int];
  logic [127:0] written [int];
  int       next_id;

  // status 14 is allowed only for requests sent before this time
  real model_reset_ns;

  int total_sent;
  int total_completed;
  int model_reset_errors;
  int model_answers;
  int decode_errors;
  int aborted_count;

  function new();
    int address;
    bit taken [int];
    read_percent = 50;
    model_reset_ns = -1.0;
    next_id = $urandom_range(4095);
    while (addresses.size() < 1024) begin
      address = int'($urandom & 32'h03FF_FFFF);
      // one address in sixteen answers with a decode error
      if (addresses.size() % 16 == 5) address[25:24] = 2'b11;
      else if (address[25:24] == 2'b11) address[25] = 1'b0;
      if (!taken.exists(address)) begin
        taken[address] = 1'b1;
        addresses.push_back(address);
      end
    end
  endfunction

  function logic [127:0] memory_word(int address);
    if (written.exists(address)) return written[address];
    return initial_word(address);
  endfunction

  function int budget_left();
    return budget[0] + budget[1] + budget[2] + budget[3];
  endfunction

  // the address whose header word is the marker pattern
  function int pattern_address();
    logic [63:0] header;
    header = '0;
    header[63:32] = CTL_MARKER;
    return int'(header[TH_ADDR_LO +: 26]);
  endfunction

  function int outstanding_count();
    return outstanding.num();
  endfunction

  function int outstanding_on(int vl);
    return order[vl].size();
  endfunction

  function int allocate_id();
    do begin
      next_id = (next_id + 1) & 4095;
    end while (outstanding.exists(next_id) || aborted.exists(next_id));
    return next_id;
  endfunction

  function bit make_request(int vl, output logic [63:0] header, output logic [127:0] payload);
    int address;
    int tries;
    int id;
    logic [3:0] opcode;
    logic [15:0] enables;
    header = '0;
    payload = '0;
    if (budget[vl] <= 0) return 1'b0;

    // no two requests in flight share an address, so the memory image stays exact
    for (tries = 0; tries < 16; tries++) begin
      address = addresses[$urandom_range(addresses.size() - 1)];
      if (!busy.exists(address) && !poisoned.exists(address)) break;
    end
    if (tries == 16) return 1'b0;
    if (pattern_percent > 0 && $urandom_range(99) < pattern_percent && !busy.exists(pattern_address())
        && !poisoned.exists(pattern_address()))
      address = pattern_address();

    opcode = ($urandom_range(99) < read_percent) ? OP_READ : OP_WRITE;
    enables = 16'($urandom);
    if (enables == 16'h0000) enables = 16'h8001;
    id = allocate_id();
    header[TH_OP_LO +: 4] = opcode;
    header[TH_ID_LO +: 12] = 12'(id);
    header[TH_VL_LO +: 2] = 2'(vl);
    header[TH_STATUS_LO +: 4] = 4'($urandom);
    header[TH_BE_LO +: 16] = enables;
    header[TH_ADDR_LO +: 26] = 26'(address);
    payload = {$urandom, $urandom, $urandom, $urandom};
    // a data word may carry the marker pattern
    if ($urandom_range(9) == 0) payload[32 * $urandom_range(3) +: 32] = CTL_MARKER;

    // pattern in several lanes
    if (pattern_percent > 0) begin
      if (address == pattern_address()) header[63:32] = CTL_MARKER;
      for (int word = 0; word < 4; word++) begin
        if ($urandom_range(99) < pattern_percent) payload[32*word +: 32] = CTL_MARKER;
      end
    end

    outstanding[id] = '{header, payload, $realtime, 1'b0};
    order[vl].push_back(id);
    busy[address] = 1'b1;
    budget[vl]--;
    total_sent++;
    return 1'b1;
  endfunction

  // issue check
  function void check_issue(logic [63:0] header, logic [127:0] payload);
    int id;
    id = header[TH_ID_LO +: 12];
    if (aborted.exists(id))
      bench_fail($sformatf("request ID %0d reached the endpoint after the core reset dropped it", id));
    if (!outstanding.exists(id))
      bench_fail($sformatf("endpoint got a request with unknown ID %0d (header %h)", id, header));
    if (outstanding[id].issued)
      bench_fail($sformatf("request ID %0d reached the endpoint twice", id));
    if (outstanding[id].header != header)
      bench_fail($sformatf("request ID %0d header at the endpoint %h, host sent %h", id, header,
                           outstanding[id].header));
    if (outstanding[id].payload != payload)
      bench_fail($sformatf("request ID %0d payload at the endpoint %h, host sent %h", id, payload,
                           outstanding[id].payload));
    outstanding[id].issued = 1'b1;

    // lanes take turns, so a waiting request is passed by few later requests of other lanes
    if (overtake_limit > 0) begin
      foreach (outstanding[other]) begin
        if (!outstanding[other].issued && outstanding[other].sent_ns < outstanding[id].sent_ns
            && outstanding[other].header[TH_VL_LO +: 2] != header[TH_VL_LO +: 2]) begin
          overtaken[other]++;
          if (overtaken[other] > overtake_limit)
            bench_fail($sformatf("request ID %0d on VL %0d passed by %0d later requests of other lanes", other,
                                 outstanding[other].header[TH_VL_LO +: 2], overtaken[other]));
        end
      end
    end
  endfunction

  function void check_response(logic [255:0] flit);
    logic [63:0]  header;
    logic [127:0] data;
    logic [127:0] expected;
    logic [15:0]  enables;
    request_t     request;
    int vl;
    int id;
    int status;
    int expected_status;
    int address;

    header = flit[TXN_HI:TXN_LO];
    data = flit[PAY_HI:PAY_LO];
    vl = header[TH_VL_LO +: 2];
    id = header[TH_ID_LO +: 12];
    status = header[TH_STATUS_LO +: 4];

    // once, in order per VL
    if (order[vl].size() == 0 || order[vl][0] != id) begin
      if (aborted.exists(id))
        bench_fail($sformatf("response ID %0d VL %0d belongs to a request dropped by the core reset", id, vl));
      if (!outstanding.exists(id))
        bench_fail($sformatf("response ID %0d VL %0d matches no outstanding request (duplicate or unknown)",
                             id, vl));
      if (order[vl].size() == 0)
        bench_fail($sformatf("response ID %0d on VL %0d, which has no request outstanding", id, vl));
      bench_fail($sformatf("response ID %0d on VL %0d out of order, expected ID %0d", id, vl, order[vl][0]));
    end
    request = outstanding[id];

    if (header[TH_OP_LO +: 4] != (request.header[TH_OP_LO +: 4] | OP_RESPONSE))
      bench_fail($sformatf("response ID %0d opcode %h, request opcode %h", id, header[TH_OP_LO +: 4],
                           request.header[TH_OP_LO +: 4]));
    if (header[17:4] != request.header[17:4] || header[63:22] != request.header[63:22])
      bench_fail($sformatf("response ID %0d header %h does not carry the request header %h", id, header,
                           request.header));

    address = request.header[TH_ADDR_LO +: 26];
    enables = request.header[TH_BE_LO +: 16];
    if (status == STATUS_MODEL_RESET) begin
      if (model_status.exists(id) && model_status[id] == STATUS_MODEL_RESET) begin
        model_answers++;
      end else begin
        if (!(request.sent_ns < model_reset_ns))
          bench_fail($sformatf("response ID %0d has status 14 but was sent at %0.1f ns, after no model reset",
                               id, request.sent_ns));
        if (request.header[TH_OP_LO +: 4] == OP_WRITE) poisoned[address] = 1'b1;
        model_reset_errors++;
      end
      if (data != '0)
        bench_fail($sformatf("response ID %0d with status 14 carries payload %h", id, data));
      must_fail.delete(id);
    end else begin
      if (must_fail.exists(id))
        bench_fail($sformatf("response ID %0d was pending at the endpoint across the model reset but has status %0d",
                             id, status));
      if (status == 7)
        bench_fail($sformatf("response ID %0d completed by an endpoint answer from before a reset", id));
      if (model_status.exists(id)) expected_status = model_status[id];
      else expected_status = (address[25:24] == 2'b11) ? 5 : 0;
      if (status != expected_status)
        bench_fail($sformatf("response ID %0d status %0d, expected %0d", id, status, expected_status));

      // the endpoint leaves its memory alone for a status of its own choice
      if (model_status.exists(id)) begin
        expected = error_word(address);
        model_answers++;
      end else if (expected_status == 5) begin
        expected = error_word(address);
        decode_errors++;
      end else if (request.header[TH_OP_LO +: 4] == OP_READ) begin
        expected = memory_word(address);
      end else begin
        expected = merge_bytes(memory_word(address), request.payload, enables);
        written[address] = expected;
      end
      if (data != expected)
        bench_fail($sformatf("response ID %0d VL %0d payload %h, expected %h", id, vl, data, expected));
    end

    order[vl].pop_front();
    model_status.delete(id);
    overtaken.delete(id);
    outstanding.delete(id);
    busy.delete(address);
    total_completed++;
  endfunction

  // the core reset drops every request the block holds
  function void abort_all();
    foreach (outstanding[id]) begin
      aborted[id] = 1'b1;
      if (outstanding[id].header[TH_OP_LO +: 4] == OP_WRITE)
        poisoned[outstanding[id].header[TH_ADDR_LO +: 26]] = 1'b1;
      aborted_count++;
    end
    outstanding.delete();
    model_status.delete();
    overtaken.delete();
    busy.delete();
    for (int v = 0; v < 4; v++) order[v].delete();
  endfunction

endclass
