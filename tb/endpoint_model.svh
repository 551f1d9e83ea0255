class endpoint_model;

  localparam int CORE_RESET_EDGES = 4;

  typedef struct {
    int           tag;
    logic [63:0]  header;
    logic [127:0] payload;
    longint       due;
    bit           late;
    int           order;
    bit           held;
  } pending_t;

  typedef struct {
    int tag;
    int number;
    int order;
    bit held;
    bit before_clear;
  } flush_t;

  scoreboard board;

  // behaviour
  int latency_min;
  int latency_max;
  int ready_percent;
  int burst_size;
  int swap_last_percent;
  int odd_status_percent;
  bit finish_cut_response;
  bit hold_flush;
  int flush_pass;
  bit refuse_requests;
  bit hold_new_flushes;
  bit hold_new_requests;
  bit in_order;
  logic [3:0] late_status;

  pending_t pending [$];
  logic [127:0] written [int];

  // request side
  bit           have_first;
  bit           first_cut;
  logic [127:0] first_beat;
  bit           expect_flush;
  int           flushes_open;
  bit           latest_answered;
  int           taken;
  flush_t       flushes_held [$];

  // FLUSH count
  int           last_flush_tag;
  int           resets_since_flush;
  bit           count_cleared;

  // response side
  bit           sending;
  bit           on_second;
  bit           sending_flush;
  int           sending_number;
  bit           bursting;
  bit           last_first;
  logic [127:0] beats [2];
  pending_t     current;

  // reset tracking
  bit in_reset;
  int reset_edges;
  int edges_since_release;
  bit core_seen;
  int core_edges;

  // from a reset until the FLUSH moves
  bit before_flush;
  bit holding_seen;

  // port values driven during the coming cycle
  bit           request_ready;
  bit           response_valid;
  logic [127:0] response_data;
  bit           response_last;

  longint cycle;
  int request_beats;
  int response_beats;
  int requests_received;
  int flushes;
  int late_answers;
  int reset_status_answers;
  int error_status_answers;
  int held_at_model_reset;
  bit late_tags [int];
  int late_tags_reused;
  int cut_responses;
  int leftover_beats;
  int flush_answers;
  bit leftover_due;

  function new(scoreboard board);
    this.board = board;
    latency_min = 2;
    latency_max = 8;
    ready_percent = 100;
    expect_flush = 1'b1;
    in_reset = 1'b1;
    edges_since_release = 100;
    core_edges = CORE_RESET_EDGES + 1;
    late_status = 4'd7;
  endfunction

  function logic [127:0] memory_word(int address);
    if (written.exists(address)) return written[address];
    return initial_word(address);
  endfunction

  function void step(bit model_reset, bit core_reset, bit request_valid, logic [127:0] request_data,
                     bit request_last, bit response_ready);
    bit request_taken;
    bit response_taken;
    cycle++;

    // the endpoint is not reset with the model domain, so its own outputs stay live
    if (model_reset) begin
      if (core_reset) count_cleared = 1'b1;
      if (request_valid && request_ready)
        bench_fail("request beat moved at a model_clk edge with model_rst_n low");
      if (response_valid && response_ready)
        bench_fail("response beat moved at a model_clk edge with model_rst_n low");
      if (request_valid)
        bench_fail("model_req_valid high at a model_clk edge with model_rst_n low");
      if (response_ready)
        bench_fail("model_rsp_ready high at a model_clk edge with model_rst_n low");
      if (!in_reset) enter_model_reset();
      in_reset = 1'b1;
      reset_edges++;
      before_flush = 1'b1;
      holding_seen = 1'b1;
      prepare_outputs();
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      reset_edges = 0;
      edges_since_release = 0;
    end
    if (edges_since_release < 100) edges_since_release++;

    // the model side holds a few edges after the core reset begins, however short the reset
    if (core_reset && !core_seen) begin
      enter_core_reset();
      core_edges = 0;
      before_flush = 1'b1;
      holding_seen = 1'b0;
    end
    core_seen = core_reset;
    if (core_edges <= CORE_RESET_EDGES) core_edges++;
    if (core_seen && core_edges > CORE_RESET_EDGES && request_valid)
      bench_fail("model_req_valid high during the core reset");
    if (core_seen && core_edges > CORE_RESET_EDGES && response_ready)
      bench_fail("model_rsp_ready high during the core reset");

    request_taken = request_valid && request_ready;
    response_taken = response_valid && response_ready;

    // once the model side holds for a reset, the FLUSH is the first beat to move
    if (before_flush) begin
      if (!response_ready) holding_seen = 1'b1;
      if (request_taken && !response_ready)
        bench_fail("request beat moved at a model_clk edge where model_rsp_ready was low for a reset");
      if (request_taken && holding_seen && (request_last || request_data[MB_KIND_LO +: 4] != KIND_FLUSH))
        bench_fail($sformatf("request beat %h moved after the model side held for a reset and before the FLUSH",
                             request_data));
      if (request_taken && holding_seen) before_flush = 1'b0;
    end
    if (edges_since_release <= 2 && request_taken)
      bench_fail("request beat transferred while the model side was still in reset");
    if (edges_since_release <= 2 && response_taken)
      bench_fail("response beat accepted while the model side was still in reset");
    if (request_taken) take_request_beat(request_data, request_last);
    if (response_taken) advance_response();
    prepare_outputs();
  endfunction

  // model reset, held requests answered late
  function void enter_model_reset();
    have_first = 1'b0;
    first_cut = 1'b0;
    bursting = 1'b0;

    // a valid and ready sender keeps offering the second beat, which the block must drop
    if (finish_cut_response && sending && on_second && !sending_flush) begin
      board.must_fail[current.header[TH_ID_LO +: 12]] = 1'b1;
      cut_responses++;
      leftover_due = 1'b1;
      beats[1][127:112] = {8'd0, KIND_FLUSH, 4'd0};
    end else begin
      if (sending && !sending_flush) pending.push_back(current);
      sending = 1'b0;
      on_second = 1'b0;
    end
    resets_since_flush++;
    foreach (pending[i]) begin
      if (!pending[i].late) begin
        board.must_fail[pending[i].header[TH_ID_LO +: 12]] = 1'b1;
        held_at_model_reset++;
      end
      pending[i].late = 1'b1;
    end
    expect_flush = 1'b1;
  endfunction

  // core reset, held requests now stale
  function void enter_core_reset();
    first_cut = have_first;
    foreach (pending[i]) pending[i].late = 1'b1;
    resets_since_flush++;
    expect_flush = 1'b1;
  endfunction

  function void take_request_beat(logic [127:0] data, bit last);
    request_beats++;
    if (have_first && !last && first_cut) begin
      have_first = 1'b0;
      first_cut = 1'b0;
    end
    if (!have_first) begin
      if (last)
        bench_fail($sformatf("request beat 0 carries the last flag (%h)", data));
      if (data[115:64] != '0)
        bench_fail($sformatf("request beat 0 has reserved bits set (%h)", data));
      if (data[MB_KIND_LO +: 4] != KIND_REQUEST && data[MB_KIND_LO +: 4] != KIND_FLUSH)
        bench_fail($sformatf("request beat 0 has kind %0d", data[MB_KIND_LO +: 4]));
      first_beat = data;
      have_first = 1'b1;
      first_cut = core_edges <= CORE_RESET_EDGES;
    end else begin
      if (!last)
        bench_fail($sformatf("request beat 1 without the last flag (%h)", data));
      have_first = 1'b0;
      first_cut = 1'b0;
      handle_request(first_beat, data);
    end
  endfunction

  function void handle_request(logic [127:0] first, logic [127:0] second);
    int tag;
    bit flush;
    tag = first[MB_TAG_LO +: 8];
    flush = (first[MB_KIND_LO +: 4] == KIND_FLUSH);
    requests_received++;
    taken++;
    if (!flush) begin
      foreach (pending[i]) begin
        if (pending[i].tag == tag)
          bench_fail($sformatf("tag %0d reused while the endpoint still holds its request", tag));
      end
      if (sending && !sending_flush && current.tag == tag)
        bench_fail($sformatf("tag %0d reused while its response is being sent", tag));
    end

    // a request that crosses before the core reset reaches the model side is stale already, and the host
    // may have dropped it by now
    if (!flush && core_edges <= CORE_RESET_EDGES) begin
      if (!board.aborted.exists(first[TH_ID_LO +: 12])) board.check_issue(first[63:0], second);
      pending.push_back('{tag, first[63:0], second, cycle, 1'b1, taken, hold_new_requests});
      return;
    end

    if (flush) begin
      if (!expect_flush)
        bench_fail("FLUSH request without a reset before it");
      check_flush_tag(tag);
      flushes++;
      flushes_held.push_back('{tag, flushes, taken, hold_new_flushes, 1'b0});
      expect_flush = 1'b0;
      latest_answered = 1'b0;
      flushes_open++;
      return;
    end
    if (expect_flush)
      bench_fail($sformatf("REQUEST (tag %0d) before the FLUSH that must follow a reset", tag));
    if (!latest_answered)
      bench_fail($sformatf("REQUEST (tag %0d) sent before the answer to the latest FLUSH", tag));
    board.check_issue(first[63:0], second);
    if (late_tags.exists(tag)) begin
      late_tags.delete(tag);
      late_tags_reused++;
    end
    pending.push_back('{tag, first[63:0], second, cycle + longint'($urandom_range(latency_max, latency_min)),
                       1'b0, taken, hold_new_requests});
  endfunction

  // each reset starts at most one FLUSH, and a FLUSH lost to a reset still counts
  function void check_flush_tag(int tag);
    int step;
    if (count_cleared) begin
      if (tag != 1)
        bench_fail($sformatf("FLUSH tag %02h is the first after a power-up, expected 01", tag));
      foreach (flushes_held[i]) flushes_held[i].before_clear = 1'b1;
    end else begin
      step = (tag - last_flush_tag) & 255;
      if (step == 0 || step > resets_since_flush)
        bench_fail($sformatf("FLUSH tag %02h follows tag %02h with %0d resets between them", tag, last_flush_tag,
                             resets_since_flush));
    end
    foreach (flushes_held[i]) begin
      if (!flushes_held[i].before_clear && flushes_held[i].tag == tag)
        bench_fail($sformatf("FLUSH tag %02h, which an older FLUSH still held by the endpoint carries", tag));
    end
    last_flush_tag = tag;
    count_cleared = 1'b0;

    // a FLUSH that crosses as a core reset begins was started before it, so that reset has its own still to come
    resets_since_flush = (core_edges <= CORE_RESET_EDGES) ? 1 : 0;
  endfunction

  function void release_flush(int number);
    foreach (flushes_held[i]) begin
      if (flushes_held[i].number == number) flushes_held[i].held = 1'b0;
    end
  endfunction

  function void release_requests(bit late_only = 1'b0);
    foreach (pending[i]) begin
      if (pending[i].late || !late_only) pending[i].held = 1'b0;
    end
  endfunction

  function int held_requests();
    int count;
    foreach (pending[i]) count += pending[i].held;
    return count;
  endfunction

  function int oldest_pending();
    int oldest;
    oldest = taken + 1;
    foreach (pending[i]) if (pending[i].order < oldest) oldest = pending[i].order;
    return oldest;
  endfunction

  // a FLUSH goes once every request taken before it is answered, the oldest free FLUSH first
  function int next_flush();
    foreach (flushes_held[i]) begin
      if (flushes_held[i].held) begin
        if (in_order) return -1;
      end else begin
        return (oldest_pending() > flushes_held[i].order) ? i : -1;
      end
    end
    return -1;
  endfunction

  function void advance_response();
    response_beats++;
    if (!on_second) begin
      on_second = 1'b1;
    end else begin
      on_second = 1'b0;
      sending = 1'b0;
      if (leftover_due) leftover_beats++;
      leftover_due = 1'b0;
      if (sending_flush) begin
        foreach (flushes_held[i]) begin
          if (flushes_held[i].number == sending_number) begin
            if (sending_number == flushes) latest_answered = 1'b1;
            flushes_held.delete(i);
            break;
          end
        end
        flushes_open--;
        flush_answers++;
      end
    end
  endfunction

  function void start_response();
    int ready [$];
    int index;
    int address;
    logic [3:0] status;
    logic [127:0] data;
    longint oldest;
    int flush;

    flush = (flushes_open > 0 && (!hold_flush || flush_pass > 0)) ? next_flush() : -1;
    if (flush >= 0) begin
      if (hold_flush) flush_pass--;
      beats[0] = '0;
      beats[0][MB_TAG_LO +: 8] = 8'(flushes_held[flush].tag);
      beats[0][MB_KIND_LO +: 4] = KIND_FLUSH;
      beats[1] = '0;
      sending_number = flushes_held[flush].number;
      sending_flush = 1'b1;
      sending = 1'b1;
      last_first = 1'b0;
      return;
    end

    oldest = cycle;
    foreach (pending[i]) begin
      if (pending[i].due <= cycle && !pending[i].held
          && (!in_order || pending[i].order == oldest_pending()
              && (flushes_held.size() == 0 || pending[i].order < flushes_held[0].order))) begin
        ready.push_back(i);
        if (pending[i].due < oldest) oldest = pending[i].due;
      end
    end
    if (ready.size() == 0) begin
      bursting = 1'b0;
      return;
    end
    if (burst_size > 0 && !bursting) begin
      if (ready.size() < burst_size && cycle - oldest < 60) return;
      bursting = 1'b1;
    end

    index = ready[$urandom_range(ready.size() - 1)];
    current = pending[index];
    pending.delete(index);
    address = current.header[TH_ADDR_LO +: 26];
    if (current.late) begin
      status = late_status;
      data = stale_word(current.tag);
      late_answers++;
      late_tags[current.tag] = 1'b1;
    end else if ($urandom_range(99) < odd_status_percent) begin
      // an error status of the endpoint's own, with data that the block zeroes for status 14 alone
      status = $urandom_range(1) ? STATUS_MODEL_RESET : 4'd6;
      data = error_word(address);
      board.model_status[current.header[TH_ID_LO +: 12]] = status;
      if (status == STATUS_MODEL_RESET) reset_status_answers++;
      else error_status_answers++;
    end else if (address[25:24] == 2'b11) begin
      status = 4'd5;
      data = error_word(address);
    end else if (current.header[TH_OP_LO +: 4] == OP_READ) begin
      status = STATUS_OK;
      data = memory_word(address);
    end else begin
      status = STATUS_OK;
      data = merge_bytes(memory_word(address), current.payload, current.header[TH_BE_LO +: 16]);
      written[address] = data;
    end
    beats[0] = '0;
    beats[0][MB_TAG_LO +: 8] = 8'(current.tag);
    beats[0][MB_KIND_LO +: 4] = KIND_REQUEST;
    beats[0][MB_STATUS_LO +: 4] = status;
    beats[1] = data;
    last_first = ($urandom_range(99) < swap_last_percent);
    sending_flush = 1'b0;
    sending = 1'b1;
  endfunction

  function void prepare_outputs();
    request_ready = !refuse_requests && $urandom_range(99) < ready_percent;
    if (!sending) start_response();
    response_valid = sending;
    response_data = on_second ? beats[1] : beats[0];
    response_last = on_second ? !last_first : last_first;
  endfunction

endclass
