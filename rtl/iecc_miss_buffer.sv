// Eight-entry miss buffer of one cache bank, with the bank's one overlay.
// Entries are allocated, sent to memory, filled and retired in allocation order, so four ring
// pointers are enough to track them, and the tags of dirty victims wait in a queue of two in
// that same order. Fill beats go to the oldest entry still filling, with the overlay laid over
// the beat of its word, and once the four beats are in the data macro the head entry replays
// its lookups and then retires, marking its line valid.
module iecc_miss_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         op_kind,
  input  logic [4:0]   op_set,
  input  logic [1:0]   op_word,
  input  logic         op_half,
  input  logic [63:0]  op_check,
  input  logic [7:0]   op_mask,
  input  logic [4:0]   op_id,

  output logic [1:0]   set_filling,
  output logic [1:0]   joinable_ways,
  output logic [1:0]   absorbable_ways,
  output logic         attach_open,
  input  logic         decide,
  input  logic         decide_way,
  input  logic         attach_lookup,
  input  logic         attach_merge,

  input  logic         allocate,
  input  logic         allocate_way,
  input  logic [22:0]  allocate_tag,
  input  logic         allocate_writeback,
  input  logic         allocate_overlay,
  output logic         victim_room,
  output logic         entries_full,
  output logic         empty,
  output logic         overlay_free,
  output logic         fill_expected,

  input  logic         cb_fill_valid,
  output logic [7:0]   fill_address,
  output logic         overlay_apply,
  output logic         overlay_half,
  output logic [63:0]  overlay_check,
  output logic [7:0]   overlay_mask,

  output logic         replay_request,
  output logic [7:0]   replay_address,
  output logic [4:0]   replay_id,
  output logic         replay_half,
  input  logic         replay_grant,

  output logic         complete,
  output logic [4:0]   complete_set,
  output logic         complete_way,

  output logic         memory_pending,
  output logic         memory_writeback,
  output logic [4:0]   memory_set,
  output logic         memory_way,
  output logic [22:0]  memory_victim_tag,
  input  logic         writeback_started,
  input  logic         fill_started,
  input  logic         fill_issued
);

  logic [2:0]        allocate_pointer;
  logic [2:0]        memory_pointer;
  logic [2:0]        fill_pointer;
  logic [2:0]        head_pointer;
  logic [1:0]        fill_count;
  logic [3:0]        entry_count;
  logic [3:0]        entry_count_next;
  logic              fill_done;
  logic              word_ahead;
  logic              word_next;
  logic [7:0]        word_loaded;

  logic [7:0]        entry_busy;
  logic [7:0]        entry_filled;
  logic [7:0]        entry_issued;
  logic [7:0]        entry_writeback;
  logic [7:0][4:0]   entry_set;
  logic [7:0]        entry_way;
  logic [7:0][1:0]   entry_way_match;
  logic [7:0]        entry_joinable;
  logic [7:0]        entry_absorbable;
  logic [7:0]        entry_overlay_fits;
  logic [7:0]        entry_has_waiters;
  logic [7:0][1:0]   entry_replay_word;
  logic [7:0][4:0]   entry_replay_id;
  logic [7:0]        entry_replay_half;
  logic [7:0]        attach_lookup_entry;
  logic [7:0]        waiting_entry;
  logic [7:0]        entry_open;
  logic [2:0]        attach_index;

  logic [1:0][22:0]  victim_tag;
  logic              victim_push_pointer;
  logic              victim_pop_pointer;
  logic [1:0]        victim_count;

  logic              overlay_valid;
  logic [2:0]        overlay_entry;
  logic [1:0]        overlay_word;
  logic              overlay_load;

  // every beat on cb_fill belongs to the oldest entry whose fill reads have gone out
  assign fill_done = cb_fill_valid && fill_count == 2'd3;

  // The op's word of the entry being filled is in the macro, or may be written at this edge
  // with the overlay as it stands, so a merge can no longer be laid over it. We take the word
  // whose beat is next as loaded once the entry's fill reads are out, to keep cb_fill_valid
  // off the attach path.
  assign word_ahead = op_word < fill_count;
  assign word_next  = op_word == fill_count;

  // entry of the waiting way, kept from the decision
  always_ff @(posedge clk) begin
    if (decide) begin
      for (int e = 0; e < 8; e++) begin
        waiting_entry[e] <= entry_way_match[e][decide_way];
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign attach_lookup_entry[e] = attach_lookup & waiting_entry[e];
    assign entry_overlay_fits[e]  = !overlay_valid || (overlay_entry == 3'(e) && overlay_word == op_word && overlay_half == op_half);
    assign word_loaded[e]         = fill_pointer == 3'(e) && (word_ahead || (word_next && entry_issued[e]));
    assign entry_open[e]          = waiting_entry[e] & ~entry_filled[e] & ~(op_kind & word_loaded[e]);

    iecc_bank_miss_entry u_entry (
      .clk                (clk),
      .rst_n              (rst_n),
      .op_kind            (op_kind),
      .op_set             (op_set),
      .op_word            (op_word),
      .op_half            (op_half),
      .op_id              (op_id),
      .allocate           (allocate && allocate_pointer == 3'(e)),
      .allocate_way       (allocate_way),
      .allocate_writeback (allocate_writeback),
      .attach_lookup      (attach_lookup_entry[e]),
      .fill_done          (fill_done && fill_pointer == 3'(e)),
      .writeback_started  (writeback_started && memory_pointer == 3'(e)),
      .fill_started       (fill_started && memory_pointer == 3'(e)),
      .replay_grant       (replay_grant && head_pointer == 3'(e)),
      .complete           (complete && head_pointer == 3'(e)),
      .busy               (entry_busy[e]),
      .filled             (entry_filled[e]),
      .issued             (entry_issued[e]),
      .writeback          (entry_writeback[e]),
      .set                (entry_set[e]),
      .way                (entry_way[e]),
      .way_match          (entry_way_match[e]),
      .joinable           (entry_joinable[e]),
      .absorbable         (entry_absorbable[e]),
      .has_waiters        (entry_has_waiters[e]),
      .replay_word        (entry_replay_word[e]),
      .replay_id          (entry_replay_id[e]),
      .replay_half        (entry_replay_half[e])
    );
  end

  // entry of the way that matched
  always_comb begin
    set_filling     = '0;
    joinable_ways   = '0;
    absorbable_ways = '0;
    for (int e = 0; e < 8; e++) begin
      set_filling     = set_filling | entry_way_match[e];
      joinable_ways   = joinable_ways | (entry_way_match[e] & {2{entry_joinable[e]}});
      absorbable_ways = absorbable_ways | (entry_way_match[e] & {2{entry_absorbable[e] & entry_overlay_fits[e]}});
    end
  end

  always_comb begin
    attach_index = '0;
    for (int e = 0; e < 8; e++) begin
      attach_index = attach_index | ({3{waiting_entry[e]}} & 3'(e));
    end
  end

  assign attach_open = |entry_open;

  // fill target
  assign fill_address  = {entry_set[fill_pointer], entry_way[fill_pointer], fill_count};
  assign overlay_apply = overlay_valid && overlay_entry == fill_pointer && overlay_word == fill_count;
  assign fill_expected = entry_busy[fill_pointer] & entry_issued[fill_pointer] & ~entry_filled[fill_pointer];

  // The overlay is free again once its beat is in the macro, because the line's dirty
  // bit already records it and any later merge to that word waits for the line.
  assign overlay_load = allocate_overlay | attach_merge;
  assign overlay_free = !overlay_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlay_valid <= 1'b0;
    end else if (overlay_load) begin
      overlay_valid <= 1'b1;
    end else if (cb_fill_valid && overlay_apply) begin
      overlay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (overlay_load) begin
      overlay_entry <= allocate_overlay ? allocate_pointer : attach_index;
      overlay_word  <= op_word;
      overlay_half  <= op_half;
      overlay_mask  <= attach_merge && overlay_valid ? overlay_mask | op_mask : op_mask;
      for (int k = 0; k < 8; k++) begin
        if (op_mask[k]) begin
          overlay_check[8*k +: 8] <= op_check[8*k +: 8];
        end
      end
    end
  end

  // replay and retirement of the head entry
  assign replay_request = entry_busy[head_pointer] & entry_filled[head_pointer] & entry_has_waiters[head_pointer];
  assign replay_address = {entry_set[head_pointer], entry_way[head_pointer], entry_replay_word[head_pointer]};
  assign replay_id      = entry_replay_id[head_pointer];
  assign replay_half    = entry_replay_half[head_pointer];
  assign complete       = entry_busy[head_pointer] & entry_filled[head_pointer] & ~entry_has_waiters[head_pointer];
  assign complete_set   = entry_set[head_pointer];
  assign complete_way   = entry_way[head_pointer];

  // memory requests in allocation order
  assign memory_pending    = entry_busy[memory_pointer] & ~entry_issued[memory_pointer];
  assign memory_writeback  = entry_writeback[memory_pointer];
  assign memory_set        = entry_set[memory_pointer];
  assign memory_way        = entry_way[memory_pointer];
  assign memory_victim_tag = victim_tag[victim_pop_pointer];

  // Dirty victims leave in allocation order, so their tags form a queue. An allocation with a
  // dirty victim waits while two writebacks are still to start.
  assign victim_room = victim_count != 2'd2;

  always_ff @(posedge clk) begin
    if (allocate && allocate_writeback) begin
      victim_tag[victim_push_pointer] <= allocate_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_push_pointer <= 1'b0;
      victim_pop_pointer  <= 1'b0;
      victim_count        <= '0;
    end else begin
      if (allocate && allocate_writeback) begin
        victim_push_pointer <= ~victim_push_pointer;
      end
      if (writeback_started) begin
        victim_pop_pointer <= ~victim_pop_pointer;
      end
      victim_count <= victim_count + 2'(allocate & allocate_writeback) - 2'(writeback_started);
    end
  end

  assign entry_count_next = entry_count + {3'b000, allocate} - {3'b000, complete};
  assign entries_full     = entry_count[3];
  assign empty            = entry_count == 4'd0;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      memory_pointer   <= '0;
      fill_pointer     <= '0;
      head_pointer     <= '0;
      fill_count       <= '0;
      entry_count      <= '0;
    end else begin
      entry_count <= entry_count_next;
      if (allocate) begin
        allocate_pointer <= allocate_pointer + 3'd1;
      end
      if (fill_issued) begin
        memory_pointer <= memory_pointer + 3'd1;
      end
      if (cb_fill_valid) begin
        fill_count <= fill_count + 2'd1;
      end
      if (fill_done) begin
        fill_pointer <= fill_pointer + 3'd1;
      end
      if (complete) begin
        head_pointer <= head_pointer + 3'd1;
      end
    end
  end

endmodule
