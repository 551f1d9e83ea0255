class lane_transmitter;

  host_link host;

  // settings
  int skew [8];
  int valid_gap_percent;
  int marker_offset;
  int gap_before_marker;
  bit paused;

  int           position [8];
  lane_word_t   delay_line [8][$];
  slot_t        slots [64];
  bit           marker_slot [64];
  int           built;
  int           inserted [8];
  int           pattern_words [8];

  // scripted control flag faults
  int  extra_words [8];
  bit  idle_as_data [8];
  bit  data_as_idle [8];
  bit  miss_marker [8];
  bit  marker_as_idle [8];
  bit  false_marker [8];
  bit  corrupted;
  int  corrupted_slot;
  real corrupted_ns;

  function new(host_link host);
    this.host = host;
    // first marker about 150 slots in, once every reset has been released
    marker_offset = 1024 - 150;
  endfunction

  function void start();
    for (int n = 0; n < 8; n++) begin
      delay_line[n].delete();
      repeat (skew[n]) delay_line[n].push_back(control_idle(n));
    end
  endfunction

  function bit is_marker(int slot);
    return (slot + marker_offset) % 1024 == 0;
  endfunction

  function int marker_at_or_after(int slot);
    while (!is_marker(slot)) slot++;
    return slot;
  endfunction

  function lane_word_t next_word(int lane);
    lane_word_t word;
    int lowest;
    lowest = position[0];
    for (int n = 1; n < 8; n++) begin
      if (position[n] < lowest) lowest = position[n];
    end

    // a lane a word ahead sends IDLE, and so does every lane while paused
    if (paused) begin
      word = control_idle(lane);
    end else if (extra_words[lane] > 0) begin
      extra_words[lane]--;
      word = '{1'b1, 1'b0, $urandom};
    end else if (position[lane] > lowest) begin
      inserted[lane]++;
      if ($urandom_range(99) < valid_gap_percent) word = '{1'b0, 1'($urandom), $urandom};
      else word = control_idle(lane);
    end else begin
      word = slot_word(position[lane], lane);
      position[lane]++;
    end

    delay_line[lane].push_back(word);
    return delay_line[lane].pop_front();
  endfunction

  // any control value other than the marker is IDLE
  function lane_word_t control_idle(int lane);
    lane_word_t word;
    word = '{1'b1, 1'b1, $urandom};
    if (word.data == CTL_MARKER) word.data = CTL_IDLE;
    if (idle_as_data[lane]) begin
      idle_as_data[lane] = 1'b0;
      word.ctl = 1'b0;
      note_corruption(position[lane]);
    end
    return word;
  endfunction

  function lane_word_t slot_word(int slot, int lane);
    lane_word_t word;
    int index;
    while (built <= slot) build_slot();
    if (built - slot > 64)
      bench_fail($sformatf("lane %0d fell %0d slots behind the slot store", lane, built - slot));
    index = slot % 64;
    if (marker_slot[index]) begin
      word = '{1'b1, 1'b1, CTL_MARKER};
      if (miss_marker[lane]) begin
        miss_marker[lane] = 1'b0;
        word.ctl = 1'b0;
        note_corruption(slot);
      end else if (marker_as_idle[lane]) begin
        marker_as_idle[lane] = 1'b0;
        word.data = CTL_IDLE;
        note_corruption(slot);
      end
    end else if (slots[index].flit) begin
      word = '{1'b1, 1'b0, slots[index].data[32*lane +: 32]};
      if (word.data == CTL_MARKER) pattern_words[lane]++;

      // a set flag turns a pattern word into a MARKER and any other word into an IDLE
      if (false_marker[lane] && word.data == CTL_MARKER) begin
        false_marker[lane] = 1'b0;
        word.ctl = 1'b1;
        note_corruption(slot);
      end else if (data_as_idle[lane] && word.data != CTL_MARKER) begin
        data_as_idle[lane] = 1'b0;
        word.ctl = 1'b1;
        note_corruption(slot);
      end
    end else begin
      word = control_idle(lane);
    end
    return word;
  endfunction

  function void build_slot();
    int index;
    int distance;
    index = built % 64;
    marker_slot[index] = is_marker(built);
    distance = marker_at_or_after(built) - built;

    // idle slots before the last slot ahead of a marker slot, whatever the host has to send
    if (distance >= 2 && distance <= gap_before_marker + 1) slots[index] = '0;
    else if (!marker_slot[index]) slots[index] = host.next_slot();
    built++;
  endfunction

  function void note_corruption(int slot);
    corrupted = 1'b1;
    corrupted_slot = slot;
    corrupted_ns = $realtime;
  endfunction

endclass
