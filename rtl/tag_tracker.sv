module tag_tracker
  import courser_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [27:0]  rxb_count,
  output logic         rxb_rd_req,
  output logic [1:0]   rxb_rd_vl,
  input  logic         rxb_rd_ack,
  input  logic         rxb_rd_valid,
  input  logic [255:0] rxb_rd_data,
  output logic [3:0]   head_ready,
  input  logic         grant,
  input  logic [1:0]   grant_vl,
  output logic         tx_valid,
  output logic [63:0]  tx_hdr,
  output logic [127:0] tx_payload,
  output logic [3:0]   tx_status,
  output logic         issue_valid,
  output logic [7:0]   issue_tag,
  input  logic         issue_pop,
  input  logic         mb_rd_req,
  input  logic [7:0]   mb_rd_tag,
  output logic         mb_rd_ack,
  output logic         mb_rd_valid,
  output logic [63:0]  mb_rd_hdr,
  output logic [127:0] mb_rd_payload,
  input  logic         rsp_wr_req,
  input  logic [7:0]   rsp_wr_tag,
  input  logic [3:0]   rsp_wr_status,
  input  logic [127:0] rsp_wr_data,
  output logic         rsp_wr_ack,
  input  logic         fail_issued,
  output logic [8:0]   tags_in_use
);

  // the first WINDOW tags of every order list sit in registers so that one lane can be granted every cycle
  localparam int WINDOW = 4;

  typedef logic [TAG_W-1:0] tag_t;

  // per-tag state
  tag_t            link_mem [TAGS];
  logic [TAGS-1:0] done;
  logic [TAGS-1:0] failed;
  logic [TAGS-1:0] issued;

  // macro outputs
  logic [63:0]  hdr_rdata;
  logic [127:0] write_payload_rdata;
  logic [127:0] read_payload_rdata;

  // transmit read
  logic       tx_read;
  tag_t       tx_tag;
  logic [1:0] tx_vl;
  logic       tx_failed;

  // move pipeline
  logic           move_full;
  logic           move_write;
  logic           move_start;
  tag_t           move_tag;
  logic [1:0]     move_vl;
  logic [63:0]    move_hdr;
  logic [127:0]   move_payload;
  logic [VLS-1:0] move_allowed;
  logic [VLS-1:0] move_candidate;
  logic [1:0]     move_last_vl;
  logic           move_next_valid;
  logic [1:0]     move_next_vl;
  logic           move_pick_valid;
  logic [1:0]     move_pick_vl;

  // bookkeeping, a cycle after the macro access
  logic       move_commit;
  tag_t       commit_tag;
  logic [1:0] commit_vl;
  logic       free_commit;
  tag_t       free_tag;
  logic [1:0] free_vl;
  logic       rsp_commit;
  tag_t       rsp_commit_tag;

  // allocation and free list
  logic       alloc_valid;
  tag_t       alloc_tag;
  logic [8:0] fresh;
  logic       fresh_left;
  tag_t       free_head;
  tag_t       free_tail;
  logic [8:0] free_count;
  logic [8:0] free_count_next;
  logic       free_nonempty;
  logic       free_several;
  logic       free_stays;
  logic       free_pop;

  // reservation
  logic [7:0]     held [VLS];
  logic [7:0]     held_next [VLS];
  logic [7:0]     shared_used;
  logic [7:0]     shared_next;
  logic           alloc_commit;
  logic [VLS-1:0] alloc_here;
  logic [VLS-1:0] free_here;
  logic [VLS-1:0] take_if_alloc;
  logic [VLS-1:0] give_if_free;
  logic           shared_take;
  logic           shared_give;

  // order lists
  tag_t           win_tag [VLS][WINDOW];
  logic [2:0]     win_count [VLS];
  logic [7:0]     rest_count [VLS];
  tag_t           last_tag [VLS];
  tag_t           tail_tag [VLS];
  logic [VLS-1:0] pop;
  logic [VLS-1:0] move_here;
  logic [VLS-1:0] fetch_here;
  logic [VLS-1:0] fetched_here;
  logic [VLS-1:0] direct;
  logic [VLS-1:0] to_rest;
  logic [VLS-1:0] insert;
  logic [VLS-1:0] fetch_eligible;
  logic [VLS-1:0] head_next;
  logic [VLS-1:0] anchor_exposed;

  // fetch engine
  logic [1:0] fetch_vl;
  logic [1:0] fetch_pick;
  logic       fetch_go;
  tag_t       fetch_next;
  logic       fetched_valid;
  logic [1:0] fetched_vl;
  tag_t       fetched_tag;

  // issue queue
  tag_t           issue_head [VLS];
  logic [7:0]     unissued [VLS];
  logic [VLS-1:0] issue_waiting;
  logic [1:0]     issue_sel;
  logic [1:0]     issue_pick;
  logic [1:0]     issue_last;
  logic           issue_ready;
  logic           issue_take;
  tag_t           issue_next;

  // response write
  logic rsp_checked;
  logic rsp_live;
  logic rsp_store;

  // link memory write port
  logic link_we;
  tag_t link_waddr;
  tag_t link_wdata;
  logic link_pending;
  tag_t link_pending_addr;
  tag_t link_pending_data;

  // link header and crc are not kept in the tag store
  logic unused_flit_bits;
  assign unused_flit_bits = ^{rxb_rd_data[CRC_HI:CRC_LO], rxb_rd_data[HDR_HI:HDR_LO]};

  // access arbitration
  assign rsp_wr_ack = rst_n && rsp_wr_req && rsp_checked && !tx_read;
  assign rsp_store = rsp_wr_ack && rsp_live;
  assign move_write = move_full && !tx_read && !rsp_store;
  assign mb_rd_ack = rst_n && mb_rd_req && !tx_read && !rsp_store && !move_write;

  // tag store macros
  sram_256x64 u_hdr (
    .clk   (clk),
    .ce    (tx_read || move_write || mb_rd_ack),
    .we    (move_write),
    .addr  (tx_read ? tx_tag : (move_write ? move_tag : mb_rd_tag)),
    .wdata (move_hdr),
    .rdata (hdr_rdata)
  );

  // the request payload is spent once the model has it, so a response keeps its status in the low bits
  sram_256x128 u_write_payload (
    .clk   (clk),
    .ce    (tx_read || rsp_store || move_write || mb_rd_ack),
    .we    (rsp_store || move_write),
    .addr  (tx_read ? tx_tag : (rsp_store ? rsp_wr_tag : (move_write ? move_tag : mb_rd_tag))),
    .wdata ({move_payload[127:4], rsp_store ? rsp_wr_status : move_payload[3:0]}),
    .rdata (write_payload_rdata)
  );

  sram_256x128 u_read_payload (
    .clk   (clk),
    .ce    (tx_read || rsp_store),
    .we    (rsp_store),
    .addr  (tx_read ? tx_tag : rsp_wr_tag),
    .wdata (rsp_wr_data),
    .rdata (read_payload_rdata)
  );

  assign mb_rd_hdr = hdr_rdata;
  assign mb_rd_payload = write_payload_rdata;

  always_ff @(posedge clk) begin
    mb_rd_valid <= mb_rd_ack;
  end

  // transmit read and output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_read <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      tx_read <= grant;
      tx_valid <= tx_read;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      tx_tag <= win_tag[grant_vl][0];
      tx_vl <= grant_vl;
    end

    if (tx_read) begin
      tx_failed <= failed[tx_tag];
    end
  end

  assign tx_status = tx_failed ? STATUS_MODEL_RESET : write_payload_rdata[3:0];
  assign tx_payload = tx_failed ? '0 : read_payload_rdata;

  always_comb begin
    tx_hdr = hdr_rdata;
    tx_hdr[TH_OP_LO + 3] = 1'b1;
    tx_hdr[TH_STATUS_LO +: 4] = tx_status;
  end

  // lists, counts and flags follow a move, a transmit read or a response write one cycle later, which keeps
  // the arbitration out of the wide enables. the two list commits stay exclusive, as their accesses were.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_commit <= 1'b0;
      free_commit <= 1'b0;
      rsp_commit <= 1'b0;
    end else begin
      move_commit <= move_write;
      free_commit <= tx_read;
      rsp_commit <= rsp_store;
    end
  end

  always_ff @(posedge clk) begin
    commit_tag <= move_tag;
    commit_vl <= move_vl;
    free_tag <= tx_tag;
    free_vl <= tx_vl;
    rsp_commit_tag <= rsp_wr_tag;
  end

  // move selection
  // the pick is made a cycle ahead. only this unit reads the buffers and moves are two cycles apart,
  // so a pick that is a cycle old can only miss a lane, never take an empty or an exhausted one.
  always_comb begin
    logic [1:0] vl;
    for (int v = 0; v < VLS; v++) begin
      move_candidate[v] = move_allowed[v] && rxb_count[7*v +: 7] != 7'd0;
    end
    move_next_valid = 1'b0;
    move_next_vl = move_last_vl;
    for (int step = 1; step <= VLS; step++) begin
      vl = move_last_vl + 2'(step);
      if (!move_next_valid && move_candidate[vl]) begin
        move_next_valid = 1'b1;
        move_next_vl = vl;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_pick_valid <= 1'b0;
    end else begin
      move_pick_valid <= move_next_valid;
    end
    move_pick_vl <= move_next_vl;
  end

  assign rxb_rd_req = rst_n && alloc_valid && move_pick_valid && !rxb_rd_valid && !(move_full && !move_write);
  assign rxb_rd_vl = move_pick_vl;
  assign move_start = rxb_rd_req && rxb_rd_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_full <= 1'b0;
      move_last_vl <= 2'(VLS - 1);
    end else begin
      if (rxb_rd_valid) begin
        move_full <= 1'b1;
      end else if (move_write) begin
        move_full <= 1'b0;
      end

      if (move_start) begin
        move_last_vl <= move_pick_vl;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_start) begin
      move_tag <= alloc_tag;
      move_vl <= move_pick_vl;
    end

    if (rxb_rd_valid) begin
      move_hdr <= rxb_rd_data[TXN_HI:TXN_LO];
      move_payload <= rxb_rd_data[PAY_HI:PAY_LO];
    end
  end

  // reservation, 8 tags per lane and the rest shared
  // a tag counts as shared while its lane holds more than the reserved number. the counts follow an
  // allocation a cycle late, and the check looks at their next values.
  always_comb begin
    for (int v = 0; v < VLS; v++) begin
      alloc_here[v] = alloc_commit && move_vl == 2'(v);
      free_here[v] = free_commit && free_vl == 2'(v);
      take_if_alloc[v] = held[v] >= 8'(TAG_RESERVED) && !free_here[v];
      give_if_free[v] = held[v] > 8'(TAG_RESERVED) && !alloc_here[v];
      held_next[v] = held[v] + 8'(alloc_here[v]) - 8'(free_here[v]);
    end
  end

  assign shared_take = |(alloc_here & take_if_alloc);
  assign shared_give = |(free_here & give_if_free);
  assign shared_next = shared_used + 8'(shared_take) - 8'(shared_give);

  // the limits are compared with the current counts, moved by the pending step, to keep the adders off the pick
  always_comb begin
    logic lane_below;
    logic pool_below;
    if (shared_take && !shared_give) begin
      pool_below = shared_used < 8'(TAG_SHARED - 1);
    end else if (shared_give && !shared_take) begin
      pool_below = shared_used < 8'(TAG_SHARED + 1);
    end else begin
      pool_below = shared_used < 8'(TAG_SHARED);
    end
    for (int v = 0; v < VLS; v++) begin
      if (alloc_here[v] && !free_here[v]) begin
        lane_below = held[v] < 8'(TAG_RESERVED - 1);
      end else if (free_here[v] && !alloc_here[v]) begin
        lane_below = held[v] < 8'(TAG_RESERVED + 1);
      end else begin
        lane_below = held[v] < 8'(TAG_RESERVED);
      end
      move_allowed[v] = lane_below || pool_below;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VLS; v++) begin
        held[v] <= '0;
      end
      shared_used <= '0;
      tags_in_use <= '0;
      alloc_commit <= 1'b0;
    end else begin
      for (int v = 0; v < VLS; v++) begin
        held[v] <= held_next[v];
      end
      shared_used <= shared_next;
      tags_in_use <= tags_in_use + 9'(alloc_commit) - 9'(free_commit);
      alloc_commit <= move_start;
    end
  end

  // allocation: fresh tags first, then the free list
  assign fresh_left = !fresh[8];
  assign free_pop = !alloc_valid && !fresh_left && free_nonempty;
  assign free_stays = free_several || (free_nonempty && !free_pop);
  assign free_count_next = free_count - 9'(free_pop) + 9'(free_commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      fresh <= '0;
      free_count <= '0;
      free_nonempty <= 1'b0;
      free_several <= 1'b0;
    end else begin
      if (move_start) begin
        alloc_valid <= 1'b0;
      end else if (!alloc_valid && (fresh_left || free_nonempty)) begin
        alloc_valid <= 1'b1;
      end

      if (!alloc_valid && fresh_left) begin
        fresh <= fresh + 9'd1;
      end

      free_count <= free_count_next;
      free_nonempty <= free_count_next != 9'd0;
      free_several <= free_count_next > 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!alloc_valid) begin
      alloc_tag <= fresh_left ? fresh[7:0] : free_head;
    end

    if (free_commit && !free_stays) begin
      free_head <= free_tag;
    end else if (free_pop) begin
      free_head <= link_read(free_head);
    end

    if (free_commit) begin
      free_tail <= free_tag;
    end
  end

  // order list events
  always_comb begin
    for (int v = 0; v < VLS; v++) begin
      pop[v] = grant && grant_vl == 2'(v);
      move_here[v] = move_commit && commit_vl == 2'(v);
      fetched_here[v] = fetched_valid && fetched_vl == 2'(v);
      fetch_eligible[v] = rest_count[v] != 8'd0 && 3'(win_count[v]) + 3'(fetched_here[v]) < 3'(WINDOW);
      fetch_here[v] = fetch_go && fetch_vl == 2'(v);
      direct[v] = move_here[v] && rest_count[v] == 8'd0 && !fetched_here[v] && win_count[v] != 3'(WINDOW);
      to_rest[v] = move_here[v] && !direct[v];
      insert[v] = fetched_here[v] || direct[v];
    end
  end

  // the head flag for the next cycle already accounts for a grant in this one.
  // a freed tag's link is reused by the free list, so the last tag in the window is not offered
  // while the rest of its list hangs off that link and no fetch is about to read it.
  always_comb begin
    for (int v = 0; v < VLS; v++) begin
      if (pop[v]) begin
        head_next[v] = win_count[v] >= 3'd2 && done[win_tag[v][1]];
      end else begin
        head_next[v] = win_count[v] != 3'd0 && done[win_tag[v][0]];
      end
      anchor_exposed[v] = win_count[v] - 3'(pop[v]) + 3'(insert[v]) == 3'd1
                          && rest_count[v] + 8'(to_rest[v]) - 8'(fetch_here[v]) != 8'd0
                          && !fetch_here[v] && fetch_pick != 2'(v);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VLS; v++) begin
        win_count[v] <= '0;
        rest_count[v] <= '0;
      end
      head_ready <= '0;
    end else begin
      for (int v = 0; v < VLS; v++) begin
        win_count[v] <= win_count[v] - 3'(pop[v]) + 3'(insert[v]);
        rest_count[v] <= rest_count[v] + 8'(to_rest[v]) - 8'(fetch_here[v]);
      end
      head_ready <= head_next & ~anchor_exposed;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VLS; v++) begin
      // the grant comes late, so it only picks between a shifted and a held window
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (pop[v]) begin
          if (insert[v] && win_count[v] == 3'(slot + 1)) begin
            win_tag[v][slot] <= fetched_here[v] ? fetched_tag : commit_tag;
          end else if (slot < WINDOW - 1) begin
            win_tag[v][slot] <= win_tag[v][(slot + 1) % WINDOW];
          end
        end else if (insert[v] && win_count[v] == 3'(slot)) begin
          win_tag[v][slot] <= fetched_here[v] ? fetched_tag : commit_tag;
        end
      end

      if (direct[v]) begin
        last_tag[v] <= commit_tag;
      end else if (fetch_here[v]) begin
        last_tag[v] <= fetch_next;
      end

      if (move_here[v]) begin
        tail_tag[v] <= commit_tag;
      end
    end
  end

  // fetch engine, one list step a cycle for a lane picked the cycle before
  assign fetch_go = fetch_eligible[fetch_vl];
  assign fetch_next = link_read(last_tag[fetch_vl]);

  always_comb begin
    logic [1:0] vl;
    logic found;
    found = 1'b0;
    fetch_pick = fetch_vl;
    for (int step = 1; step <= VLS; step++) begin
      vl = fetch_vl + 2'(step);
      if (!found && fetch_eligible[vl]) begin
        found = 1'b1;
        fetch_pick = vl;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_vl <= '0;
      fetched_valid <= 1'b0;
    end else begin
      fetch_vl <= fetch_pick;
      fetched_valid <= fetch_go;
    end
  end

  always_ff @(posedge clk) begin
    fetched_vl <= fetch_vl;
    fetched_tag <= fetch_next;
  end

  // link memory: list appends after a move, free list appends after a transmit read.
  // every append to a list that is not empty is linked, as the issue walk runs through the window too.
  always_comb begin
    if (free_commit) begin
      link_we = free_stays;
      link_waddr = free_tail;
      link_wdata = free_tag;
    end else begin
      link_we = move_commit && (win_count[commit_vl] != 3'd0 || rest_count[commit_vl] != 8'd0
                                || fetched_here[commit_vl]);
      link_waddr = tail_tag[commit_vl];
      link_wdata = commit_tag;
    end
  end

  // the write lands a cycle late to keep the decode off the commit logic, so reads look at it first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
    end else begin
      link_pending <= link_we;
    end
    link_pending_addr <= link_waddr;
    link_pending_data <= link_wdata;
  end

  always_ff @(posedge clk) begin
    if (link_pending) begin
      link_mem[link_pending_addr] <= link_pending_data;
    end
  end

  function automatic tag_t link_read(input tag_t tag);
    return (link_pending && link_pending_addr == tag) ? link_pending_data : link_mem[tag];
  endfunction

  // issue queue
  // every lane issues its own tags in move order, walking its order list from the oldest tag not yet
  // issued, and the lanes take turns. the offer is rebuilt a cycle after each pop.
  assign issue_valid = issue_ready;
  assign issue_tag = issue_head[issue_sel];
  assign issue_take = issue_pop && issue_ready;
  assign issue_next = link_read(issue_head[issue_sel]);

  always_comb begin
    logic [1:0] vl;
    logic found;
    for (int v = 0; v < VLS; v++) begin
      issue_waiting[v] = unissued[v] != 8'd0;
    end
    found = 1'b0;
    issue_pick = issue_last;
    for (int step = 1; step <= VLS; step++) begin
      vl = issue_last + 2'(step);
      if (!found && issue_waiting[vl]) begin
        found = 1'b1;
        issue_pick = vl;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VLS; v++) begin
        unissued[v] <= '0;
      end
      issue_ready <= 1'b0;
      issue_sel <= '0;
      issue_last <= 2'(VLS - 1);
    end else begin
      for (int v = 0; v < VLS; v++) begin
        unissued[v] <= unissued[v] + 8'(move_here[v]) - 8'(issue_take && issue_sel == 2'(v));
      end

      if (issue_take) begin
        issue_ready <= 1'b0;
        issue_last <= issue_sel;
      end else begin
        issue_ready <= |issue_waiting;
        issue_sel <= issue_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VLS; v++) begin
      if (issue_take && issue_sel == 2'(v) && unissued[v] > 8'd1) begin
        issue_head[v] <= issue_next;
      end else if (move_here[v] && (unissued[v] == 8'd0 || (issue_take && issue_sel == 2'(v)))) begin
        issue_head[v] <= commit_tag;
      end
    end
  end

  // response check, a cycle ahead of the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_checked <= 1'b0;
    end else begin
      rsp_checked <= rsp_wr_req && !rsp_wr_ack;
    end
    rsp_live <= issued[rsp_wr_tag] && !done[rsp_wr_tag];
  end

  // done and failed
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (fail_issued && issued[i] && !done[i]) begin
        done[i] <= 1'b1;
        failed[i] <= 1'b1;
      end
    end

    if (rsp_commit) begin
      done[rsp_commit_tag] <= 1'b1;
    end

    if (move_commit) begin
      done[commit_tag] <= 1'b0;
      failed[commit_tag] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      if (issue_take) begin
        issued[issue_tag] <= 1'b1;
      end

      if (free_commit) begin
        issued[free_tag] <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  logic [63:0] shadow_hdr [TAGS];
  logic [15:0] shadow_order [TAGS];
  logic [15:0] moved_order [VLS];
  logic [15:0] granted_order [VLS];
  logic [TAGS-1:0] shadow_held;
  tag_t        check_tag;
  logic [1:0]  check_vl;

  function automatic logic [7:0] shared_sum();
    logic [7:0] sum;
    sum = '0;
    for (int v = 0; v < VLS; v++) begin
      if (held[v] > 8'(TAG_RESERVED)) begin
        sum = sum + held[v] - 8'(TAG_RESERVED);
      end
    end
    return sum;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VLS; v++) begin
        moved_order[v] <= '0;
        granted_order[v] <= '0;
      end
      shadow_held <= '0;
    end else begin
      // a tag leaves the free list only once until it is freed again
      if (move_start) begin
        assert (!shadow_held[alloc_tag])
          else $error("tag_tracker: tag %0d allocated while held", alloc_tag);
        shadow_held[alloc_tag] <= 1'b1;
      end

      if (free_commit) begin
        shadow_held[free_tag] <= 1'b0;
      end

      if (move_write) begin
        shadow_hdr[move_tag] <= move_hdr;
        shadow_order[move_tag] <= moved_order[move_vl];
        moved_order[move_vl] <= moved_order[move_vl] + 16'd1;
      end

      if (grant) begin
        assert (head_ready[grant_vl])
          else $error("tag_tracker: grant of lane %0d without a ready head", grant_vl);
        assert (shadow_order[win_tag[grant_vl][0]] == granted_order[grant_vl])
          else $error("tag_tracker: lane %0d granted out of order", grant_vl);
        granted_order[grant_vl] <= granted_order[grant_vl] + 16'd1;
      end

      // every granted flit carries the header stored for its own tag
      if (tx_valid) begin
        assert (hdr_rdata == shadow_hdr[check_tag] && hdr_rdata[TH_VL_LO +: 2] == check_vl)
          else $error("tag_tracker: tag %0d sent with a foreign header", check_tag);
      end

      assert (!(fail_issued && (rsp_store || rsp_commit)))
        else $error("tag_tracker: response write during fail_issued");

      assert (shared_used == shared_sum() && tags_in_use == 9'(held[0]) + 9'(held[1]) + 9'(held[2]) + 9'(held[3]))
        else $error("tag_tracker: tag accounting off");
    end

    if (tx_read) begin
      check_tag <= tx_tag;
      check_vl <= tx_vl;
    end
  end
`endif

endmodule
