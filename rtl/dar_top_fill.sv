// Fill broadcast and invalidate drain

module dar_top_fill (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Descriptor partition table output
  input  logic         table_valid,
  input  logic [2:0]   table_id,
  input  logic [1:0]   table_beat,
  input  logic [255:0] table_data,
  input  logic [23:0]  table_header,

  // Miss table
  input  logic [159:0] entry_target,
  input  logic         table_empty,

  // Invalidate handshake, request already synchronized
  input  logic         invalidate_request,
  output logic         invalidate_done,
  output logic         desc_flush,

  // Fill bus to lane 0
  output logic         fill_valid,
  output logic [1:0]   fill_beat,
  output logic [255:0] fill_data,
  output logic [23:0]  fill_header,
  output logic [19:0]  fill_target,
  output logic         fill_flush,
  output logic         fill_hold
);

  // A lane sees fill_hold one edge after this register, and a request that it
  // allocated just before needs two more edges to reach the input register,
  // so four cycles cover the miss path with one to spare.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    FLUSH,
    DONE
  } drain_state_t;

  drain_state_t drain_state;
  logic [2:0]   drain_count;
  logic         drain_kept;
  logic         fill_data_clk;

  // Register the table beat with the lanes and slots of its entry
  // The lanes and slots are taken at beat 0 and kept for beats 1 to 3, so a
  // lane that joins the entry later never gets part of this table.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= 1'b0;
      fill_beat <= '0;
      fill_target <= '0;
    end else begin
      fill_valid <= table_valid;
      fill_beat <= table_beat;
      if (!table_valid) begin
        fill_target <= '0;
      end else if (table_beat == 2'd0) begin
        fill_target <= entry_target[20*table_id +: 20];
      end
    end
  end

  dar_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (table_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    fill_data <= table_data;
    fill_header <= table_header;
  end

  // Hold allocation, drain the miss path and table, then flush
  // A request that falls during its drain was dropped by presetn. Its drain
  // still ends in a flush but is not acknowledged, because the APB side could
  // not tell that acknowledge from the one of its next request, which then
  // gets a drain of its own.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_state <= IDLE;
      drain_count <= '0;
      drain_kept <= 1'b0;
      fill_hold <= 1'b0;
      fill_flush <= 1'b0;
      desc_flush <= 1'b0;
      invalidate_done <= 1'b0;
    end else begin
      case (drain_state)
        IDLE: begin
          if (invalidate_request) begin
            drain_state <= DRAIN;
            drain_count <= '0;
            drain_kept <= 1'b1;
            fill_hold <= 1'b1;
          end
        end
        DRAIN: begin
          if (drain_count != DRAIN_CYCLES) begin
            drain_count <= drain_count + 3'd1;
          end
          if (!invalidate_request) begin
            drain_kept <= 1'b0;
          end
          if (drain_count == DRAIN_CYCLES && table_empty) begin
            drain_state <= FLUSH;
            fill_flush <= 1'b1;
            desc_flush <= 1'b1;
          end
        end
        FLUSH: begin
          fill_flush <= 1'b0;
          desc_flush <= 1'b0;
          fill_hold <= 1'b0;
          if (drain_kept && invalidate_request) begin
            drain_state <= DONE;
            invalidate_done <= 1'b1;
          end else begin
            drain_state <= IDLE;
          end
        end
        default: begin
          if (!invalidate_request) begin
            drain_state <= IDLE;
            invalidate_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // Arm the checks at the first reset, because the state before it is unknown
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Keep the handshake of the cycle before, for the checks only
  logic check_request_last;
  logic check_done_last;

  always @(posedge clk) begin
    check_request_last <= invalidate_request;
    check_done_last <= invalidate_done;
  end

  // Check the flush cycle and the invalidate handshake
  // The edge that raises invalidate_done sampled the request of the cycle
  // before, so a rise is checked against that cycle's request.
  always @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!fill_flush || (fill_hold && !fill_valid))
        else $error("flush without hold or during a table");
      assert (!invalidate_done || check_done_last || check_request_last)
        else $error("invalidate_done rose with no invalidate request up");
    end
  end

endmodule
