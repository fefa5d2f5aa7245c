// Miss table and lookup issue

module dar_top_miss (
  input  logic         clk,
  input  logic         reset_n,

  // Lane 0 miss path, request r from lane r
  input  logic [3:0]   miss_valid,
  input  logic [95:0]  miss_handle,
  input  logic [15:0]  miss_slot,

  // Descriptor partition lookup and answers
  input  logic         lookup_ready,
  output logic         lookup_valid,
  output logic [2:0]   lookup_id,
  output logic [23:0]  lookup_handle,
  input  logic         lookup_retry,
  input  logic [2:0]   lookup_retry_id,
  input  logic         fetch_valid,
  input  logic [2:0]   fetch_id,
  input  logic [23:0]  fetch_handle,
  input  logic         table_valid,
  input  logic [2:0]   table_id,
  input  logic [1:0]   table_beat,

  // Settings copy
  input  logic         lookup_enable,
  input  logic         base_set,

  // AXI reader
  output logic [7:0]   reply_pending,
  input  logic         read_issue,
  input  logic [2:0]   read_issue_id,
  input  logic         fail_issue,
  input  logic [2:0]   fail_issue_id,
  output logic [7:0]   read_pending,
  output logic [7:0]   fail_pending,
  output logic [191:0] entry_handle,

  // Fill broadcast and invalidate
  output logic [159:0] entry_target,
  output logic         table_empty,

  // Input register for the miss counter
  output logic [3:0]   request_valid
);

  localparam int ENTRIES = 8;
  localparam int LANES = 4;

  typedef enum logic [2:0] {
    FREE,
    WAIT,
    LOOKUP,
    READ,
    FAIL,
    AXI,
    STREAM
  } entry_state_t;

  logic [23:0]      request_handle [LANES];
  logic [3:0]       request_slot [LANES];

  entry_state_t     state [ENTRIES];
  logic [23:0]      handle [ENTRIES];
  logic [LANES-1:0] mask [ENTRIES];
  logic [3:0]       slot [ENTRIES][LANES];

  logic [LANES-1:0]   late [ENTRIES];
  logic [LANES-1:0]   late_add [ENTRIES];
  logic [LANES-1:0]   next_round [ENTRIES];

  logic [ENTRIES-1:0] beat_first;
  logic [ENTRIES-1:0] beat_last;
  logic [ENTRIES-1:0] joinable;
  logic [ENTRIES-1:0] match [LANES];
  logic [LANES-1:0]   joined;
  logic [LANES-1:0]   owner [LANES];
  logic [1:0]         rank [LANES];
  logic [2:0]         half_count [2];
  logic [3:0]         half_pick [2][4];
  logic [ENTRIES-1:0] free_pick [LANES];
  logic [ENTRIES-1:0] alloc_pick [LANES];
  logic [ENTRIES-1:0] target [LANES];
  logic [LANES-1:0]   add [ENTRIES];
  logic [ENTRIES-1:0] allocate;
  logic [23:0]        new_handle [ENTRIES];

  logic [LANES-1:0]   younger [ENTRIES];
  logic [LANES-1:0]   drop [ENTRIES];
  logic [LANES-1:0]   lane_drop;
  logic [LANES-1:0]   other_held [ENTRIES];
  logic [ENTRIES-1:0] lane_wait [LANES];
  logic [ENTRIES-1:0] lane_older [LANES];
  logic [ENTRIES-1:0] candidate [LANES];
  logic [LANES-1:0]   lane_ready;
  logic [1:0]         pick_lane;
  logic [1:0]         last_lane;
  logic               pick_valid;
  logic [2:0]         pick_id;
  logic               issue;

  // Register the lane requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < LANES; r++) begin
      request_handle[r] <= miss_handle[24*r +: 24];
      request_slot[r] <= miss_slot[4*r +: 4];
    end
  end

  // Decode the table beats of each entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      beat_first[e] = table_valid && table_id == 3'(e) && table_beat == 2'd0;
      beat_last[e] = table_valid && table_id == 3'(e) && table_beat == 2'd3;
    end
  end

  // Let a request join any entry of its handle, so that a handle has one entry
  // A request that joins in the cycle of beat 0 or later waits for the next
  // round of the entry, which starts with a new lookup after beat 3. The join
  // therefore does not depend on table_* from the descriptor partition.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      joinable[e] = state[e] != FREE;
    end
  end

  // Compare every request with every open entry
  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[r][e] = request_valid[r] && joinable[e] && request_handle[r] == handle[e];
      end
      joined[r] = |match[r];
    end
  end

  // Find the first request of each handle in this cycle
  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      owner[r] = '0;
      for (int q = LANES - 1; q >= 0; q--) begin
        if (q <= r && request_valid[q] && (q == r || request_handle[q] == request_handle[r])) begin
          owner[r] = '0;
          owner[r][q] = 1'b1;
        end
      end
    end
  end

  // Reserve the free entry of each request by its rank among valid requests
  // Every entry holds an outstanding lane request, so the table always has
  // as many free entries as requests in the input register. The reservation
  // therefore depends only on flops and stays off the compare path.
  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      rank[r] = '0;
      for (int q = 0; q < LANES; q++) begin
        if (q < r) begin
          rank[r] = rank[r] + 2'(request_valid[q]);
        end
      end
    end
  end

  // Find the first four free entries in two halves of four, so that the
  // search is a few gates deep instead of a chain of eight counts.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_count[h] = '0;
      for (int j = 0; j < 4; j++) begin
        half_pick[h][j] = '0;
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          half_pick[h][j][i] = state[4*h + i] == FREE && half_count[h] == 3'(j);
        end
        half_count[h] = half_count[h] + 3'(state[4*h + i] == FREE);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      free_pick[k][3:0] = half_pick[0][k];
      free_pick[k][7:4] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j <= k && half_count[0] == 3'(k - j)) begin
          free_pick[k][7:4] = half_pick[1][j];
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      alloc_pick[r] = request_valid[r] ? free_pick[rank[r]] : '0;
    end
  end

  // Send each request to its joined entry or to its owner's new entry
  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      target[r] = '0;
      for (int q = 0; q < LANES; q++) begin
        target[r] = target[r] | (owner[r][q] ? alloc_pick[q] : '0);
      end
      if (joined[r]) begin
        target[r] = match[r];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int r = 0; r < LANES; r++) begin
        add[e][r] = request_valid[r] && target[r][e];
      end
      allocate[e] = state[e] == FREE && |add[e];
      late_add[e] = state[e] == STREAM || beat_first[e] ? add[e] : '0;
      next_round[e] = late[e] | late_add[e];
    end
  end

  // Load every free entry with the handle of the request that reserved it
  // The handle then does not wait for the compare, and an entry that stays
  // free keeps a handle that nothing reads.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      new_handle[e] = '0;
      for (int r = 0; r < LANES; r++) begin
        new_handle[e] = new_handle[e] | (alloc_pick[r][e] ? request_handle[r] : '0);
      end
    end
  end

  // Mark the younger of a lane's two entries
  // A lane waits on at most two entries. The mark is set when the lane joins
  // or allocates an entry while it still waits on another, and is cleared on
  // every entry of the lane once the lane leaves one of them.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      drop[e] = beat_last[e] ? mask[e] & ~next_round[e] : '0;
    end
    for (int k = 0; k < LANES; k++) begin
      lane_drop[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        lane_drop[k] = lane_drop[k] | drop[e][k];
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < LANES; k++) begin
        other_held[e][k] = 1'b0;
        for (int f = 0; f < ENTRIES; f++) begin
          if (f != e) begin
            other_held[e][k] = other_held[e][k] | (mask[f][k] & ~drop[f][k]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < LANES; k++) begin
        if (!reset_n) begin
          younger[e][k] <= 1'b0;
        end else if (add[e][k]) begin
          younger[e][k] <= other_held[e][k];
        end else if (lane_drop[k]) begin
          younger[e][k] <= 1'b0;
        end
      end
    end
  end

  // Offer each lane's older waiting entry, or its younger one alone
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        lane_wait[k][e] = state[e] == WAIT && mask[e][k];
        lane_older[k][e] = lane_wait[k][e] && !younger[e][k];
      end
      candidate[k] = lane_older[k] != '0 ? lane_older[k] : lane_wait[k];
      lane_ready[k] = lane_wait[k] != '0;
    end
  end

  // Take the lanes in turn after the last one served
  // So at most three other entries are issued before a lane's older entry.
  always_comb begin
    pick_lane = last_lane;
    for (int i = LANES; i >= 1; i--) begin
      if (lane_ready[2'(last_lane + 2'(i))]) begin
        pick_lane = last_lane + 2'(i);
      end
    end
    pick_valid = lane_ready != '0;
    pick_id = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (candidate[pick_lane][e]) begin
        pick_id = 3'(e);
      end
    end
    issue = pick_valid && lookup_ready && lookup_enable;
  end

  // Load the lookup register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_id <= '0;
      lookup_handle <= '0;
      last_lane <= '0;
    end else begin
      lookup_valid <= issue;
      if (issue) begin
        lookup_id <= pick_id;
        lookup_handle <= handle[pick_id];
        last_lane <= pick_lane;
      end
    end
  end

  // Step each entry through lookup, fetch and table
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!reset_n) begin
        state[e] <= FREE;
      end else begin
        case (state[e])
          FREE: begin
            if (allocate[e]) begin
              state[e] <= WAIT;
            end
          end
          WAIT: begin
            if (issue && pick_id == 3'(e)) begin
              state[e] <= LOOKUP;
            end
          end
          LOOKUP: begin
            if (lookup_retry && lookup_retry_id == 3'(e)) begin
              state[e] <= WAIT;
            end else if (fetch_valid && fetch_id == 3'(e)) begin
              if (base_set) begin
                state[e] <= READ;
              end else begin
                state[e] <= FAIL;
              end
            end else if (beat_first[e]) begin
              state[e] <= STREAM;
            end
          end
          READ: begin
            if (!base_set) begin
              state[e] <= FAIL;
            end else if (read_issue && read_issue_id == 3'(e)) begin
              state[e] <= AXI;
            end
          end
          FAIL: begin
            if (fail_issue && fail_issue_id == 3'(e)) begin
              state[e] <= AXI;
            end
          end
          AXI: begin
            if (beat_first[e]) begin
              state[e] <= STREAM;
            end
          end
          STREAM: begin
            if (beat_last[e]) begin
              if (next_round[e] != '0) begin
                state[e] <= WAIT;
              end else begin
                state[e] <= FREE;
              end
            end
          end
          default: begin
            state[e] <= FREE;
          end
        endcase
      end
    end
  end

  // Record the handle, lanes and slots of each entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (state[e] == FREE) begin
        handle[e] <= new_handle[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!reset_n) begin
        mask[e] <= '0;
      end else if (beat_last[e]) begin
        mask[e] <= next_round[e];
      end else begin
        mask[e] <= mask[e] | add[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!reset_n) begin
        late[e] <= '0;
      end else if (beat_last[e]) begin
        late[e] <= '0;
      end else begin
        late[e] <= next_round[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int r = 0; r < LANES; r++) begin
        if (!reset_n) begin
          slot[e][r] <= '0;
        end else if (add[e][r]) begin
          slot[e][r] <= request_slot[r];
        end
      end
    end
  end

  // Present the entries to the AXI reader and the fill register
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_pending[e] = state[e] == READ;
      fail_pending[e] = state[e] == FAIL;
      reply_pending[e] = state[e] == AXI;
      entry_handle[24*e +: 24] = handle[e];
      for (int k = 0; k < LANES; k++) begin
        entry_target[20*e + 5*k +: 5] = {mask[e][k], slot[e][k]};
      end
    end
  end

  always_comb begin
    table_empty = request_valid == '0;
    for (int e = 0; e < ENTRIES; e++) begin
      table_empty = table_empty && state[e] == FREE;
    end
  end

  // Arm the checks at the first reset, because the state before it is unknown
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the table hazards
  always @(posedge clk) begin
    if (checks_armed && reset_n) begin
      for (int r = 0; r < LANES; r++) begin
        assert (!request_valid[r] || joined[r] || !owner[r][r] || alloc_pick[r] != '0)
          else $error("miss table full on allocation");
        assert ((match[r] & (match[r] - 8'd1)) == '0)
          else $error("request matches two entries");
        for (int e = 0; e < ENTRIES; e++) begin
          assert (!match[r][e] || !mask[e][r])
            else $error("lane joins an entry it is waiting on");
        end
      end
      assert (!fetch_valid || fetch_handle == handle[fetch_id])
        else $error("fetch names another handle");
      for (int e = 0; e < ENTRIES; e++) begin
        assert (32'(lookup_retry && lookup_retry_id == 3'(e)) + 32'(fetch_valid && fetch_id == 3'(e)) + 32'(beat_first[e]) <= 1)
          else $error("two answers to one lookup");
        assert (!(lookup_retry && lookup_retry_id == 3'(e)) || state[e] == LOOKUP)
          else $error("retry without a lookup");
        assert (!(fetch_valid && fetch_id == 3'(e)) || state[e] == LOOKUP)
          else $error("fetch without a lookup");
        assert (!beat_first[e] || state[e] == LOOKUP || state[e] == AXI)
          else $error("table without a lookup");
        assert (!(table_valid && table_id == 3'(e) && table_beat != 2'd0) || state[e] == STREAM)
          else $error("table beat out of order");
        assert (!(read_issue && read_issue_id == 3'(e)) || state[e] == READ)
          else $error("read without a fetch");
        assert (!(fail_issue && fail_issue_id == 3'(e)) || state[e] == FAIL)
          else $error("failure without a fetch");
      end
    end
  end

endmodule
