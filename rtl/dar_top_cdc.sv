// Core side of the APB crossings

module dar_top_cdc (
  input  logic         clk,
  input  logic         reset_n,

  // Settings copy from the APB side
  input  logic         settings_request,
  input  logic [42:0]  settings_heap_base,
  input  logic         settings_base_set,
  output logic         settings_ack,
  output logic         settings_valid,
  output logic [42:0]  heap_base,
  output logic         base_set,

  // Invalidate request from the APB side
  input  logic         invalidate_request,
  output logic         invalidate_request_sync,

  // Counter read
  input  logic         read_request,
  input  logic [1:0]   read_select,
  input  logic [127:0] counters,
  output logic         read_ack,
  output logic [31:0]  read_data,

  // Error report to the APB side
  input  logic         error_valid,
  input  logic [23:0]  error_handle,
  output logic         error_request,
  output logic [23:0]  error_report_handle,
  input  logic         error_ack
);

  logic        settings_request_sync;
  logic        settings_take;
  logic        settings_fresh;
  logic        settings_fresh_take;
  logic        read_request_sync;
  logic        read_take;
  logic        error_ack_sync;
  logic        error_idle;
  logic        send_new;
  logic        send_pending;
  logic        queue_new;
  logic        error_pending;
  logic [23:0] pending_handle;

  // Synchronize the requests and the error acknowledge
  dar_sync u_settings_sync (
    .clk      (clk),
    .async_in (settings_request),
    .sync_out (settings_request_sync)
  );

  dar_sync u_invalidate_sync (
    .clk      (clk),
    .async_in (invalidate_request),
    .sync_out (invalidate_request_sync)
  );

  dar_sync u_read_sync (
    .clk      (clk),
    .async_in (read_request),
    .sync_out (read_request_sync)
  );

  dar_sync u_error_sync (
    .clk      (clk),
    .async_in (error_ack),
    .sync_out (error_ack_sync)
  );

  // Take the settings copy
  // A request that is already up when the core leaves reset was started
  // before or during the reset and may carry settings written since. It is
  // acknowledged without being taken, so the APB side sends a fresh copy.
  assign settings_take = settings_request_sync && !settings_ack;
  assign settings_fresh_take = settings_take && settings_fresh;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settings_fresh <= 1'b0;
    end else if (!settings_request_sync) begin
      settings_fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settings_ack <= 1'b0;
      settings_valid <= 1'b0;
      base_set <= 1'b0;
    end else if (settings_take) begin
      settings_ack <= 1'b1;
      if (settings_fresh) begin
        settings_valid <= 1'b1;
        base_set <= settings_base_set;
      end
    end else if (!settings_request_sync) begin
      settings_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (settings_fresh_take) begin
      heap_base <= settings_heap_base;
    end
  end

  // Capture the selected counter
  // read_ack has no core reset and falls only with the request, so that a value
  // acknowledged before a core reset stays as it was while the APB side takes it.
  // A request that reaches the core during the reset is taken after it.
  assign read_take = read_request_sync && !read_ack && reset_n;

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_ack <= 1'b1;
    end else if (!read_request_sync) begin
      read_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_data <= counters[32*read_select +: 32];
    end
  end

  // Send the first failure and keep one more while a report crosses
  assign error_idle = !error_request && !error_ack_sync;
  assign send_pending = error_idle && error_pending;
  assign send_new = error_idle && !error_pending && error_valid;
  assign queue_new = error_valid && !send_new && (!error_pending || send_pending);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_request <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      if (send_new || send_pending) begin
        error_request <= 1'b1;
      end else if (error_ack_sync) begin
        error_request <= 1'b0;
      end
      if (queue_new) begin
        error_pending <= 1'b1;
      end else if (send_pending) begin
        error_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_pending) begin
      error_report_handle <= pending_handle;
    end else if (send_new) begin
      error_report_handle <= error_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_new) begin
      pending_handle <= error_handle;
    end
  end

  // Arm the checks at the first reset, because the state before it is unknown
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Mark a read request as answered until it falls, for the checks only
  logic check_read_loaded;

  always @(posedge clk) begin
    check_read_loaded <= read_request_sync && (check_read_loaded || read_take);
  end

  // Check that read_data loads once per read request
  // The check also runs in reset, because read_data has no reset and the
  // APB side may take it then.
  always @(posedge clk) begin
    if (checks_armed) begin
      assert (!(read_take && check_read_loaded))
        else $error("read_data loaded again while its read request stayed up");
    end
  end

endmodule
