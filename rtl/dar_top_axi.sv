// AXI4 descriptor reader

module dar_top_axi (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         rst_n,
  input  logic         scan_en,

  // Miss table
  input  logic [7:0]   read_pending,
  input  logic [7:0]   fail_pending,
  input  logic [7:0]   reply_pending,
  input  logic [191:0] entry_handle,
  output logic         read_issue,
  output logic [2:0]   read_issue_id,
  output logic         read_sent,
  output logic         fail_issue,
  output logic [2:0]   fail_issue_id,

  // Settings copy, heap base bits 47:5
  input  logic [42:0]  heap_base,
  input  logic         base_set,

  // Descriptor partition
  output logic         reply_valid,
  input  logic         reply_ready,
  output logic [2:0]   reply_id,
  output logic [255:0] reply_data,
  output logic         reply_error,

  // Error report
  output logic         error_valid,
  output logic [23:0]  error_handle,

  // AXI4 read port
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [2:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [2:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  localparam int ENTRIES = 8;

  logic        read_valid;
  logic [2:0]  read_id;
  logic [2:0]  read_last_id;
  logic [23:0] read_handle;
  logic        pick_valid;
  logic [2:0]  pick_id;
  logic [23:0] pick_handle;
  logic        pick_load;
  logic [42:0] read_address;
  logic [42:0] base;
  logic [18:0] base_high_next;
  logic [24:0] low_sum;

  logic        ar_main_valid;
  logic [42:0] ar_main_address;
  logic [2:0]  ar_main_id;
  logic        ar_skid_valid;
  logic [42:0] ar_skid_address;
  logic [2:0]  ar_skid_id;
  logic        ar_main_free;

  logic         r_main_valid;
  logic [255:0] r_main_data;
  logic [2:0]   r_main_id;
  logic         r_main_error;
  logic         r_skid_valid;
  logic [255:0] r_skid_data;
  logic [2:0]   r_skid_id;
  logic         r_skid_error;
  logic         r_accept;
  logic         r_main_free;
  logic         r_main_load;
  logic         r_skid_load;
  logic         r_main_valid_next;
  logic         r_skid_valid_next;
  logic         r_main_clk;
  logic         r_skid_clk;

  logic         reply_free;
  logic         reply_from_read;
  logic [2:0]   fail_id;
  logic [2:0]   fail_last_id;
  logic         read_turn;
  logic [2:0]   error_id;
  logic         reply_data_clk;
  logic         unused_response;

  // Pick the next entry that needs a read
  always_comb begin
    read_id = read_last_id;
    for (int i = ENTRIES; i >= 1; i--) begin
      if (read_pending[3'(read_last_id + 3'(i))]) begin
        read_id = read_last_id + 3'(i);
      end
    end
    read_valid = |read_pending && base_set;
    read_handle = entry_handle[24*read_id +: 24];
  end

  assign pick_load = !pick_valid || read_sent;
  assign read_issue = read_valid && pick_load;
  assign read_issue_id = read_id;

  // Register the pick so that the address adder starts from flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      read_last_id <= '0;
    end else if (pick_load) begin
      pick_valid <= read_valid;
      if (read_valid) begin
        read_last_id <= read_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pick_id <= read_id;
      pick_handle <= read_handle;
    end
  end

  // Take the heap base with the pick, from the copy that let the read through
  // The upper bits plus one are kept beside it for the carry of the handle add.
  always_ff @(posedge clk) begin
    if (read_issue) begin
      base <= heap_base;
      base_high_next <= heap_base[42:24] + 19'd1;
    end
  end

  // Add the handle to the low base bits and select the upper bits by the carry

  assign low_sum = {1'b0, base[23:0]} + {1'b0, pick_handle};
  assign read_address = {low_sum[24] ? base_high_next : base[42:24], low_sum[23:0]};
  assign read_sent = pick_valid && !ar_skid_valid;

  // Register the read address at the pins
  assign ar_main_free = !ar_main_valid || axi_arready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_main_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (ar_main_free) begin
      ar_main_valid <= ar_skid_valid || read_sent;
      ar_skid_valid <= 1'b0;
    end else if (read_sent) begin
      ar_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_main_address <= '0;
      ar_main_id <= '0;
    end else if (ar_main_free && ar_skid_valid) begin
      ar_main_address <= ar_skid_address;
      ar_main_id <= ar_skid_id;
    end else if (ar_main_free && read_sent) begin
      ar_main_address <= read_address;
      ar_main_id <= pick_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_main_free && read_sent) begin
      ar_skid_address <= read_address;
      ar_skid_id <= pick_id;
    end
  end

  // Drop the read address valid as soon as rst_n falls, as AXI requires during reset
  // The core logic sees the reset only after its synchronizer, so a read picked in the
  // meantime must not reach the L2, whose reply would come after the reset.
  assign axi_arvalid = ar_main_valid && rst_n;
  assign axi_araddr = {ar_main_address, 5'b0};
  assign axi_arid = ar_main_id;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // Register the read data at the pins
  assign r_accept = axi_rvalid && axi_rready;
  assign r_main_free = !r_main_valid || reply_from_read;
  assign r_main_load = r_main_free && (r_skid_valid || r_accept);
  assign r_skid_load = !r_main_free && r_accept;
  assign r_main_valid_next = r_main_free ? r_skid_valid || r_accept : 1'b1;
  assign r_skid_valid_next = r_skid_valid ? !r_main_free : r_skid_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_main_valid <= 1'b0;
      r_skid_valid <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      r_main_valid <= r_main_valid_next;
      r_skid_valid <= r_skid_valid_next;
      axi_rready <= !r_skid_valid_next;
    end
  end

  dar_clock_gate u_r_main_gate (
    .clk       (clk),
    .enable    (r_main_load),
    .scan_en   (scan_en),
    .gated_clk (r_main_clk)
  );

  always_ff @(posedge r_main_clk) begin
    if (r_skid_valid) begin
      r_main_data <= r_skid_data;
      r_main_id <= r_skid_id;
      r_main_error <= r_skid_error;
    end else begin
      r_main_data <= axi_rdata;
      r_main_id <= axi_rid;
      r_main_error <= axi_rresp[1];
    end
  end

  dar_clock_gate u_r_skid_gate (
    .clk       (clk),
    .enable    (r_skid_load),
    .scan_en   (scan_en),
    .gated_clk (r_skid_clk)
  );

  always_ff @(posedge r_skid_clk) begin
    r_skid_data <= axi_rdata;
    r_skid_id <= axi_rid;
    r_skid_error <= axi_rresp[1];
  end

  // Pick the next entry whose fetch failed without a read, after the last one served
  always_comb begin
    fail_id = fail_last_id;
    for (int i = ENTRIES; i >= 1; i--) begin
      if (fail_pending[3'(fail_last_id + 3'(i))]) begin
        fail_id = fail_last_id + 3'(i);
      end
    end
  end

  // Forward a failed fetch or a read reply to the descriptor partition, in turn when both wait
  // A failure waits for an empty reply register, so that reply_ready does not
  // reach the miss table, and a read reply holds back meanwhile so that the
  // register empties while replies stream.
  assign reply_free = !reply_valid || reply_ready;
  assign fail_issue = fail_pending != '0 && !reply_valid && !(r_main_valid && read_turn);
  assign reply_from_read = r_main_valid && reply_free && (fail_pending == '0 || read_turn);
  assign fail_issue_id = fail_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_last_id <= '0;
      read_turn <= 1'b0;
    end else if (fail_issue) begin
      fail_last_id <= fail_id;
      read_turn <= 1'b1;
    end else if (reply_from_read) begin
      read_turn <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reply_valid <= 1'b0;
      reply_id <= '0;
      reply_error <= 1'b0;
    end else if (reply_free) begin
      reply_valid <= reply_from_read || fail_issue;
      if (fail_issue) begin
        reply_id <= fail_id;
        reply_error <= 1'b1;
      end else if (reply_from_read) begin
        reply_id <= r_main_id;
        reply_error <= r_main_error;
      end
    end
  end

  dar_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (reply_from_read),
    .scan_en   (scan_en),
    .gated_clk (reply_data_clk)
  );

  always_ff @(posedge reply_data_clk) begin
    reply_data <= r_main_data;
  end

  // Report every failed fetch with its handle a cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= fail_issue || (reply_from_read && r_main_error);
    end
  end

  always_ff @(posedge clk) begin
    error_id <= fail_issue ? fail_id : r_main_id;
  end

  assign error_handle = entry_handle[24*error_id +: 24];

  // Arm the checks at the first reset, because the state before it is unknown
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that every reply answers an outstanding read
  always @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!r_accept || reply_pending[axi_rid])
        else $error("read reply for an entry without a read");
    end
  end

  // Leave rlast unchecked, since every read is a single beat
  assign unused_response = ^{axi_rresp[0], axi_rlast};

endmodule
