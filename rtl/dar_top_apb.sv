// APB3 registers

module dar_top_apb (
  input  logic        pclk,
  input  logic        reset_n,

  // APB3 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core reset state
  input  logic        core_reset_n,

  // Settings copy to the core side
  output logic        settings_request,
  output logic [42:0] settings_heap_base,
  output logic        settings_base_set,
  input  logic        settings_ack,
  input  logic        settings_valid,

  // Invalidate handshake
  output logic        invalidate_request,
  input  logic        invalidate_done,

  // Counter read
  output logic        read_request,
  output logic [1:0]  read_select,
  input  logic        read_ack,
  input  logic [31:0] read_data,

  // Error report from the core side
  input  logic        error_request,
  input  logic [23:0] error_handle,
  output logic        error_ack
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] HEAP_LO = 10'h002;
  localparam logic [9:0] HEAP_HI = 10'h003;
  localparam logic [9:0] FAIL = 10'h004;

  logic        core_running;
  logic        core_in_reset;
  logic        settings_ack_sync;
  logic        settings_valid_sync;
  logic        invalidate_done_sync;
  logic        read_ack_sync;
  logic        error_request_sync;

  logic [9:0]  index;
  logic        local_register;
  logic        core_register;
  logic        start;
  logic        complete;
  logic        write;
  logic [31:0] local_data;
  logic [31:0] heap_low_word;
  logic [31:0] heap_high_word;

  logic [42:0] heap_base;
  logic        base_set;
  logic        error;
  logic [23:0] fail_handle;
  logic        invalidate_pending;
  logic        invalidate_held;
  logic        copy_pending;
  logic        copy_start;
  logic        invalidate_start;
  logic        error_take;
  logic        error_clear;

  logic        core_wait;
  logic        read_owned;
  logic        read_start;
  logic        unused_byte_address;

  // Synchronize the core side state
  dar_sync u_core_sync (
    .clk      (pclk),
    .async_in (core_reset_n),
    .sync_out (core_running)
  );

  dar_sync u_settings_ack_sync (
    .clk      (pclk),
    .async_in (settings_ack),
    .sync_out (settings_ack_sync)
  );

  dar_sync u_settings_valid_sync (
    .clk      (pclk),
    .async_in (settings_valid),
    .sync_out (settings_valid_sync)
  );

  dar_sync u_invalidate_sync (
    .clk      (pclk),
    .async_in (invalidate_done),
    .sync_out (invalidate_done_sync)
  );

  dar_sync u_read_sync (
    .clk      (pclk),
    .async_in (read_ack),
    .sync_out (read_ack_sync)
  );

  dar_sync u_error_sync (
    .clk      (pclk),
    .async_in (error_request),
    .sync_out (error_request_sync)
  );

  assign core_in_reset = !core_running;

  // Decode the access
  assign index = apb_paddr[11:2];
  assign unused_byte_address = ^apb_paddr[1:0];
  assign local_register = index <= FAIL;
  assign core_register = index[9:2] == 8'h02;
  assign start = apb_psel && !apb_pready && !core_wait;
  assign complete = apb_psel && apb_penable && apb_pready;
  assign write = complete && apb_pwrite;

  assign heap_low_word = {heap_base[26:0], 5'b0};
  assign heap_high_word = {16'b0, heap_base[42:27]};

  always_comb begin
    local_data = '0;
    case (index)
      STATUS: begin
        local_data[0] = invalidate_pending || invalidate_request;
        local_data[1] = error;
        local_data[2] = base_set;
        local_data[3] = core_in_reset;
        local_data[4] = copy_pending || settings_request || !settings_valid_sync;
      end
      HEAP_LO: begin
        local_data = heap_low_word;
      end
      HEAP_HI: begin
        local_data = heap_high_word;
      end
      FAIL: begin
        local_data[23:0] = fail_handle;
      end
      default: begin
        local_data = '0;
      end
    endcase
  end

  // Answer local and unmapped accesses at once, core side ones by handshake
  // An access is decoded in any cycle in which it is selected and not yet
  // answered, so one whose setup phase fell in the last cycles of the APB
  // reset still completes. An access that gives up because the core entered
  // reset leaves its read request to finish in the background, so the
  // handshake never loses step.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      core_wait <= 1'b0;
      read_owned <= 1'b0;
    end else if (complete) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (start) begin
      if (!core_register) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !local_register;
        apb_prdata <= apb_pwrite ? '0 : local_data;
      end else if (core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else begin
        core_wait <= 1'b1;
      end
    end else if (core_wait) begin
      if (core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
        core_wait <= 1'b0;
        read_owned <= 1'b0;
      end else if (read_start) begin
        read_owned <= 1'b1;
      end else if (read_owned && read_request && read_ack_sync) begin
        apb_pready <= 1'b1;
        apb_prdata <= apb_pwrite ? '0 : read_data;
        core_wait <= 1'b0;
        read_owned <= 1'b0;
      end
    end
  end

  // Run the counter read handshake
  assign read_start = core_wait && !read_owned && !core_in_reset && !read_request && !read_ack_sync;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      read_request <= 1'b0;
    end else if (read_start) begin
      read_request <= 1'b1;
    end else if (read_ack_sync) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (read_start) begin
      read_select <= index[1:0];
    end
  end

  // Write the settings
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      heap_base <= '0;
      base_set <= 1'b0;
    end else if (write && index == HEAP_LO) begin
      heap_base[26:0] <= apb_pwdata[31:5];
      base_set <= 1'b1;
    end else if (write && index == HEAP_HI) begin
      heap_base[42:27] <= apb_pwdata[15:0];
      base_set <= 1'b1;
    end
  end

  // Copy the settings after every write, core reset and APB reset
  assign copy_start = !settings_request && !settings_ack_sync && (copy_pending || !settings_valid_sync);

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      copy_pending <= 1'b1;
      settings_request <= 1'b0;
    end else begin
      if (write && (index == HEAP_LO || index == HEAP_HI)) begin
        copy_pending <= 1'b1;
      end else if (copy_start) begin
        copy_pending <= 1'b0;
      end
      if (copy_start) begin
        settings_request <= 1'b1;
      end else if (settings_ack_sync) begin
        settings_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (copy_start) begin
      settings_heap_base <= heap_base;
      settings_base_set <= base_set;
    end
  end

  // Hold invalidates after the APB reset until the first settings copy is back
  // A request that the reset dropped may still be draining on the core side,
  // and its acknowledge can be on its way. The copy's round trip passes the
  // core side after it has seen the request low, so no such acknowledge is
  // left once the copy is done.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      invalidate_held <= 1'b1;
    end else if (!copy_pending && !settings_request && !settings_ack_sync) begin
      invalidate_held <= 1'b0;
    end
  end

  // Start an invalidate, and queue one written while another runs
  assign invalidate_start = invalidate_pending && !invalidate_held && !invalidate_request && !invalidate_done_sync;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      invalidate_pending <= 1'b0;
      invalidate_request <= 1'b0;
    end else begin
      if (write && index == CTRL && apb_pwdata[0]) begin
        invalidate_pending <= 1'b1;
      end else if (invalidate_start) begin
        invalidate_pending <= 1'b0;
      end
      if (invalidate_start) begin
        invalidate_request <= 1'b1;
      end else if (invalidate_done_sync) begin
        invalidate_request <= 1'b0;
      end
    end
  end

  // Record failed fetches
  assign error_take = error_request_sync && !error_ack;
  assign error_clear = write && index == STATUS && apb_pwdata[1];

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      error_ack <= 1'b0;
      error <= 1'b0;
      fail_handle <= '0;
    end else begin
      if (error_take) begin
        error_ack <= 1'b1;
      end else if (!error_request_sync) begin
        error_ack <= 1'b0;
      end
      if (error_take) begin
        error <= 1'b1;
      end else if (error_clear) begin
        error <= 1'b0;
      end
      if (error_take && (!error || error_clear)) begin
        fail_handle <= error_handle;
      end
    end
  end

endmodule
