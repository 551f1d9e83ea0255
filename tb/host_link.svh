class host_link;

  typedef enum int {LINK_DOWN, LINK_ACKING, LINK_UP} link_state_t;

  scoreboard board;

  // settings
  real timeout_ns;
  int  request_gap;
  int  gap_spread;
  int  tx_drop_permille;
  int  tx_corrupt_permille;
  int  rx_drop_permille;
  int  rx_corrupt_permille;
  int  stale_permille;
  real nak_delay_max_ns;
  real consume_delay_ns;
  bit  withhold [4];
  int  credit_probe_vl;
  int  overrun_vl;
  int  credit_extra [4];
  bit  hold_ack;
  bit  fill_idle;

  link_state_t state;
  int  restarts;
  int  linger;
  real restart_due_ns;
  real acking_ns;
  bit  restart_acked;
  int  restart_acks_lost;
  int  restart_acks_dropped;

  // transmit side
  int  tx_next;
  int  tx_acked;
  logic [191:0] replay_body [1024];
  bit  replaying;
  int  replay_next;
  real progress_ns;
  int  vl_sent [4];
  int  block_units [4];
  int  block_units_total [4];
  int  next_vl;
  int  rotation;
  int  gap_left;
  int  idle_slots;
  int  ack_in_header;
  int  units_in_header [4];
  int  slot_number;
  int  last_data_slot [4];

  // receive side
  int  rx_expected;
  int  rx_ack;
  int  ack_bound;
  bit  gap_naked;
  bit  nak_pending;
  real nak_due_ns;
  int  received [4];
  int  consumed [4];
  int  held [4];
  real consume_due [4][$];
  int  units_given [4];

  // scripted faults
  bit  drop_next_data;
  int  nak_after;
  bit  nak_after_data;
  int  nak_countdown;
  bit  expecting_nak;
  bit  expecting_armed;
  int  expected_nak_seq;
  real expected_nak_by_ns;
  bit  rx_drop_next_data;
  bit  scripted_delay;
  bit  force_tx_drop;
  bit  force_tx_corrupt;
  bit  force_rx_discard;
  bit  force_stale;
  real scripted_nak_delay_ns;

  // statistics
  int data_sent;
  int replays_sent;
  int ctrl_sent;
  int timeouts;
  int corrupted_sent;
  int dropped_sent;
  int naks_delivered;
  int stale_sent;
  int block_naks;
  int rx_discarded;
  int responses;
  int duplicates;
  int gaps;
  real nak_wait_max_ns;

  function new(scoreboard board);
    this.board = board;
    timeout_ns = 1000.0;
    credit_probe_vl = -1;
    overrun_vl = -1;
    state = LINK_DOWN;
    restart_due_ns = -1.0;
    reset_link_state();
  endfunction

  function void reset_link_state();
    tx_next = 0;
    tx_acked = 1023;
    replaying = 1'b0;
    replay_next = 0;
    progress_ns = $realtime;
    next_vl = 0;
    rotation = 0;
    gap_left = 0;
    idle_slots = 0;
    ack_in_header = 1023;
    rx_expected = 0;
    rx_ack = 1023;
    ack_bound = 1023;
    gap_naked = 1'b0;
    nak_pending = 1'b0;
    for (int v = 0; v < 4; v++) begin
      vl_sent[v] = 0;
      block_units[v] = 0;
      block_units_total[v] = 0;
      units_in_header[v] = 0;
      received[v] = 0;
      consumed[v] = 0;
      held[v] = 0;
      units_given[v] = 0;
      consume_due[v].delete();
    end
    drop_next_data = 1'b0;
    nak_after_data = 1'b0;
    nak_countdown = -1;
    expecting_nak = 1'b0;
    expecting_armed = 1'b0;
    rx_drop_next_data = 1'b0;
    scripted_delay = 1'b0;
  endfunction

  function int unacked();
    return seq_diff(tx_next - 1, tx_acked);
  endfunction

  function int credit_left(int vl);
    return 64 + 8 * block_units_total[vl] - vl_sent[vl];
  endfunction

  function void start_replay(int from);
    from = from & 1023;
    if (from == tx_next) begin
      replaying = 1'b0;
    end else begin
      replaying = 1'b1;
      replay_next = from;
    end
  endfunction

  // the ACK field catches up with every flit taken while it was held
  function void release_ack();
    hold_ack = 1'b0;
    rx_ack = (rx_expected - 1) & 1023;
  endfunction

  function void release_credit(int vl);
    withhold[vl] = 1'b0;
    consumed[vl] += held[vl];
    held[vl] = 0;
  endfunction

  // drop the next new DATA flit and send a NAK of our own just after the block's NAK decision
  function void arm_gap(int slots_after);
    drop_next_data = 1'b1;
    nak_after = slots_after;
  endfunction

  function string report();
    return $sformatf("host state %0d tx_next %0d acked %0d replaying %0d rx_expected %0d sent %0d completed %0d outstanding %0d",
                     state, tx_next, tx_acked, replaying, rx_expected, board.total_sent, board.total_completed,
                     board.outstanding_count());
  endfunction

  // transmit, one call per slot
  function slot_t next_slot();
    slot_t slot;
    logic [223:0] body;
    bit new_data;
    bit forced;
    bit nak_flag;
    int seq;
    real now;

    now = $realtime;
    slot = '0;
    if (expecting_nak && expecting_armed && now > expected_nak_by_ns)
      bench_fail($sformatf("block NAK for the gap after seq %0d did not reach the host within 400 ns",
                           expected_nak_seq));
    for (int v = 0; v < 4; v++) begin
      while (consume_due[v].size() > 0 && consume_due[v][0] <= now) begin
        void'(consume_due[v].pop_front());
        consumed[v]++;
      end
    end

    if (state != LINK_UP || linger > 0) begin
      if (state == LINK_UP) linger--;
      body = '0;
      body[LH_TYPE_LO +: 2] = FT_RESTART;
      body[LH_NAK] = (state != LINK_DOWN);
      slot.flit = 1'b1;
      slot.data = seal_flit(body);
      return slot;
    end

    slot_number++;
    forced = 1'b0;
    if (nak_countdown >= 0) begin
      forced = (nak_countdown == 0);
      nak_countdown--;
    end

    if (!replaying && unacked() > 0 && now - progress_ns > timeout_ns) begin
      timeouts++;
      start_replay(tx_acked + 1);
      progress_ns = now;
    end

    body = '0;
    new_data = 1'b0;
    seq = 0;
    if (replaying) begin
      seq = replay_next;
      body[223:32] = replay_body[seq];
      body[LH_TYPE_LO +: 2] = FT_DATA;
      body[LH_SEQ_LO +: 10] = 10'(seq);
      replay_next = (replay_next + 1) & 1023;
      if (replay_next == tx_next) replaying = 1'b0;
      replays_sent++;
      if (expecting_nak && seq == ((expected_nak_seq + 1) & 1023)) expecting_nak = 1'b0;
    end else if (new_request(body, now)) begin
      seq = body[LH_SEQ_LO +: 10];
      new_data = 1'b1;
    end else if (forced || fill_idle || control_due(now)) begin
      body[LH_TYPE_LO +: 2] = FT_CTRL;
      ctrl_sent++;
    end else begin
      idle_slots++;
      return slot;
    end

    nak_flag = fill_header(body, now, forced);
    slot.flit = 1'b1;
    slot.data = seal_flit(body);

    // scripted DATA loss
    if (new_data && drop_next_data) begin
      drop_next_data = 1'b0;
      nak_after_data = 1'b1;
      expecting_nak = 1'b1;
      expecting_armed = 1'b0;
      expected_nak_seq = (seq - 1) & 1023;
      slot.flit = 1'b0;
      return slot;
    end
    if (new_data && nak_after_data) begin
      nak_after_data = 1'b0;
      nak_countdown = nak_after;
      expecting_armed = 1'b1;
      expected_nak_by_ns = now + 400.0;
    end

    inject(slot, nak_flag);
    return slot;
  endfunction

  function bit new_request(inout logic [223:0] body, input real now);
    int vl;
    bit overrun;
    logic [63:0] header;
    logic [127:0] payload;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    if (unacked() >= 256) return 1'b0;
    for (int i = 0; i < 4; i++) begin
      vl = (next_vl + i) % 4;

      // one flit past the credit, right behind the last flit that the credit covers
      overrun = vl == overrun_vl && credit_left(vl) == 0 && last_data_slot[vl] == slot_number - 1;
      if ((credit_left(vl) > 0 || overrun) && board.make_request(vl, header, payload)) begin
        body[TXN_HI:TXN_LO] = header;
        body[PAY_HI:PAY_LO] = payload;
        body[LH_TYPE_LO +: 2] = FT_DATA;
        body[LH_SEQ_LO +: 10] = 10'(tx_next);
        replay_body[tx_next] = body[223:32];
        if (unacked() == 0) progress_ns = now;
        tx_next = (tx_next + 1) & 1023;
        vl_sent[vl]++;
        last_data_slot[vl] = slot_number;
        if (overrun) overrun_vl = -1;
        next_vl = (vl + 1) % 4;
        gap_left = request_gap;
        if (gap_spread > 0) gap_left += $urandom_range(gap_spread);
        data_sent++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function bit control_due(real now);
    if (nak_pending && now >= nak_due_ns) return 1'b1;
    if (rx_ack != ack_in_header) return 1'b1;
    for (int v = 0; v < 4; v++) begin
      if (units_due(v) != units_in_header[v]) return 1'b1;
    end
    return idle_slots >= 8;
  endfunction

  // units consumed plus any surplus, approached in steps the block's 8-unit window accepts
  function int units_due(int vl);
    int due;
    due = consumed[vl] / 8 + credit_extra[vl];
    return due > units_in_header[vl] + 8 ? units_in_header[vl] + 8 : due;
  endfunction

  // fresh link header
  function bit fill_header(inout logic [223:0] body, input real now, input bit forced);
    int credit_vl;
    int units;
    bit nak_flag;
    body[LH_ACK_LO +: 10] = 10'(rx_ack);
    ack_in_header = rx_ack;
    ack_bound = rx_ack;
    nak_flag = 1'b0;
    if (forced || (nak_pending && now >= nak_due_ns)) begin
      body[LH_NAK] = 1'b1;
      nak_pending = 1'b0;
      nak_flag = 1'b1;
    end
    credit_vl = rotation;
    rotation = (rotation + 1) % 4;
    units = units_due(credit_vl);
    body[LH_CVL_LO +: 2] = 2'(credit_vl);
    body[LH_CREDIT_LO +: 7] = 7'(units);
    units_in_header[credit_vl] = units;
    if (units > units_given[credit_vl]) units_given[credit_vl] = units;
    idle_slots = 0;

    // fields the block must ignore
    if (credit_vl == credit_probe_vl && $urandom_range(3) == 0) begin
      if ($urandom_range(1) == 0) body[LH_CREDIT_LO +: 7] = 7'(units + $urandom_range(40, 9));
      else body[LH_CREDIT_LO +: 7] = 7'(units - $urandom_range(5, 1));
      stale_sent++;
    end
    if (!nak_flag && ($urandom_range(999) < stale_permille || force_stale)) begin
      force_stale = 1'b0;
      case ($urandom_range(3))
        0: body[LH_ACK_LO +: 10] = 10'(rx_ack - $urandom_range(20, 1));
        1: body[LH_ACK_LO +: 10] = 10'(rx_ack + 300 + $urandom_range(200));
        2: body[LH_CREDIT_LO +: 7] = 7'(units - $urandom_range(5, 1));
        default: body[LH_CREDIT_LO +: 7] = 7'(units + $urandom_range(40, 9));
      endcase
      stale_sent++;
    end
    return nak_flag;
  endfunction

  function void inject(inout slot_t slot, input bit nak_flag);
    int roll;
    int position;
    roll = $urandom_range(999);
    if (roll < tx_drop_permille || force_tx_drop) begin
      force_tx_drop = 1'b0;
      slot.flit = 1'b0;
      dropped_sent++;
    end else if (roll < tx_drop_permille + tx_corrupt_permille || force_tx_corrupt) begin
      force_tx_corrupt = 1'b0;
      position = $urandom_range(255);
      slot.data[position] = ~slot.data[position];
      corrupted_sent++;
    end else if (nak_flag) begin
      naks_delivered++;
    end
  endfunction

  // receive, one call per flit
  function void receive_flit(logic [255:0] flit);
    logic [1:0] kind;
    int roll;
    real now;
    now = $realtime;
    kind = flit[LH_TYPE_LO +: 2];
    if (!crc_good(flit))
      bench_fail($sformatf("block flit with a bad CRC: %h", flit));

    if (state == LINK_UP && (kind == FT_CTRL || kind == FT_DATA)) begin
      if (restart_due_ns >= 0.0 && now > restart_due_ns)
        bench_fail("block sent a CTRL or DATA flit after its core reset before any RESTART flit");
      if (flit[LH_NAK]) block_naks++;
      if (rx_drop_next_data && kind == FT_DATA && seq_diff(flit[LH_SEQ_LO +: 10], rx_expected) == 0) begin
        rx_drop_next_data = 1'b0;
        scripted_delay = 1'b1;
        rx_discarded++;
        return;
      end
      roll = $urandom_range(999);
      if (roll < rx_drop_permille + rx_corrupt_permille || force_rx_discard) begin
        force_rx_discard = 1'b0;
        rx_discarded++;
        return;
      end
    end

    case (kind)
      2'd3: bench_fail($sformatf("block sent a flit of the reserved type: %h", flit));
      FT_RESTART: receive_restart(flit, now);
      default: begin
        if (state == LINK_DOWN) return;

        // only an end that is up sends these, so one answers like an acknowledged RESTART
        if (state == LINK_ACKING) begin
          if (!restart_acked)
            bench_fail($sformatf("restart handshake: block sent a %s flit before any acknowledged RESTART",
                                 kind == FT_DATA ? "DATA" : "CTRL"));
          go_up(now);
        end
        take_fields(flit, now);
        if (kind == FT_DATA) take_data(flit, now);
      end
    endcase
  endfunction

  function void receive_restart(logic [255:0] flit, real now);
    if (flit[31:13] != '0 || flit[11:2] != '0)
      bench_fail($sformatf("RESTART flit with header fields set: %h", flit[31:0]));
    restart_due_ns = -1.0;

    if (flit[LH_NAK] && state != LINK_UP) restart_acked = 1'b1;

    // scripted loss of the block's acknowledge on the wire
    if (state == LINK_ACKING && flit[LH_NAK] && restart_acks_lost > 0) begin
      restart_acks_lost--;
      restart_acks_dropped++;
      return;
    end
    case (state)
      LINK_DOWN: begin
        state = LINK_ACKING;
        acking_ns = now;
      end
      LINK_ACKING: if (flit[LH_NAK]) go_up(now);
      default: begin
        if (!flit[LH_NAK]) begin
          restarts++;
          board.abort_all();
          reset_link_state();
          state = LINK_ACKING;
          acking_ns = now;
          restart_acked = 1'b0;
        end
      end
    endcase
  endfunction

  // keep sending RESTART with the acknowledge for a few slots, since the block may still be acknowledging
  function void go_up(real now);
    state = LINK_UP;
    linger = 8;
    progress_ns = now;
  endfunction

  function void take_fields(logic [255:0] flit, real now);
    int ack;
    int distance;
    int credit_vl;
    int units;
    ack = flit[LH_ACK_LO +: 10];
    distance = seq_diff(ack, tx_acked);
    if (distance > unacked())
      bench_fail($sformatf("block %s field %0d lies outside acked %0d .. last sent %0d (moved backwards)",
                           flit[LH_NAK] ? "NAK" : "ACK", ack, tx_acked, (tx_next - 1) & 1023));
    if (flit[LH_NAK]) begin
      tx_acked = ack;
      progress_ns = now;
      start_replay(ack + 1);
      if (expecting_nak && expecting_armed && ack == expected_nak_seq) begin
        expecting_nak = 1'b0;
        if (now - (expected_nak_by_ns - 400.0) > nak_wait_max_ns) nak_wait_max_ns = now - (expected_nak_by_ns - 400.0);
      end
    end else if (distance > 0) begin
      tx_acked = ack;
      progress_ns = now;
      if (replaying && seq_diff(replay_next, tx_acked + 1) >= 512) start_replay(tx_acked + 1);
    end

    credit_vl = flit[LH_CVL_LO +: 2];
    units = flit[LH_CREDIT_LO +: 7];
    distance = (units - block_units[credit_vl]) & 127;
    if (distance > 8)
      bench_fail($sformatf("block credit field for VL %0d went from %0d to %0d (moved backwards or past the window)",
                           credit_vl, block_units[credit_vl], units));
    block_units[credit_vl] = units;
    block_units_total[credit_vl] += distance;
  endfunction

  function void take_data(logic [255:0] flit, real now);
    int seq;
    int distance;
    int window;
    real delay;
    seq = flit[LH_SEQ_LO +: 10];
    distance = seq_diff(seq, rx_expected);
    window = seq_diff(seq, ack_bound);
    if (distance < 256 && (window == 0 || window > 256))
      bench_fail($sformatf("block sent seq %0d with only %0d acknowledged (replay window is 256)", seq, ack_bound));
    if (distance == 0) begin
      rx_expected = (rx_expected + 1) & 1023;
      if (!hold_ack) rx_ack = seq;
      gap_naked = 1'b0;
      nak_pending = 1'b0;
      accept_response(flit, now);
    end else if (distance < 256) begin
      gaps++;
      if (!gap_naked) begin
        delay = scripted_delay ? scripted_nak_delay_ns : nak_delay_max_ns * $urandom_range(100) / 100.0;
        scripted_delay = 1'b0;
        gap_naked = 1'b1;
        nak_pending = 1'b1;
        nak_due_ns = now + delay;
      end
    end else begin
      duplicates++;
    end
  endfunction

  function void accept_response(logic [255:0] flit, real now);
    int vl;
    vl = flit[TXN_LO + TH_VL_LO +: 2];
    received[vl]++;
    responses++;
    if (received[vl] > 64 + 8 * units_given[vl])
      bench_fail($sformatf("block sent response %0d on VL %0d with host credit for only %0d", received[vl], vl,
                           64 + 8 * units_given[vl]));
    board.check_response(flit);
    if (withhold[vl]) held[vl]++;
    else if (consume_delay_ns > 0.0) consume_due[vl].push_back(now + consume_delay_ns);
    else consumed[vl]++;
  endfunction

endclass
