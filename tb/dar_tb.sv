// Pennyroyal-DAR testbench

`timescale 1ns/1ps

module dar_tb;

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] HEAP_LO = 12'h008;
  localparam logic [11:0] HEAP_HI = 12'h00C;
  localparam logic [11:0] FAIL = 12'h010;
  localparam logic [11:0] LOOKUPS = 12'h020;
  localparam logic [11:0] FETCHES = 12'h024;
  localparam logic [11:0] RETRIES = 12'h028;
  localparam logic [11:0] MISSES = 12'h02C;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int ERROR = 1;
  localparam int BASE_SET = 2;
  localparam int CORE_RESET = 3;
  localparam int COPYING = 4;

  // Check modes and quad kinds of the lane checker
  localparam int CHECK_VECTOR = 0;
  localparam int CHECK_OR_FAILED = 1;
  localparam int CHECK_OR_NEW = 2;
  localparam int CHECK_NEW = 3;
  localparam int CHECK_FAILED = 4;
  localparam int KIND_HIT = 1;
  localparam int KIND_STORE = 2;

  // Bounds of the specification
  localparam int HIT_LATENCY_BOUND = 11;
  localparam int TABLE_FILL_BOUND = 15;

  // Cycles the bench allows around the crossings and reset synchronizers
  localparam int RESET_SETTLE = 8;
  localparam int COPY_POLLS = 32;
  localparam int ERROR_REPORT_PCLK = 8;

  // Longest answer to a quad in a stream of fetches with the L2 answering within 20 cycles. A lane has at most
  // two misses outstanding and the top eight fetches, and the longest answer seen is about 400 cycles.
  localparam int STREAM_ANSWER_LIMIT = 800;

  // Longest answer to a quad in a stream of fetches with the L2 answering 30 to 300 cycles after each read. A
  // lane holds at most two misses and returns in order, so a quad waits for at most two tables in series. Each
  // comes at most the L2's latency after its read and queues behind the tables of the other seven miss table
  // entries, and each of those eight tables takes at most the table fill bound.
  localparam int SLOW_L2_LATENCY = 300;
  localparam int SLOW_STREAM_ANSWER_LIMIT = 2 * (SLOW_L2_LATENCY + 8 * TABLE_FILL_BOUND);

  // From power-on, rst_n needs 5 clk edges (two synchronizer flops, the top's reset pipeline and the
  // output's own flop) to reach every control output. Until then the outputs show the state the flops
  // powered up in, so the lanes judge none of them.
  localparam int RESET_LATENCY = 5;

  // Clocks and resets
  real         period_ns = 0.937;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  // Run state
  string       test_name = "workload";
  string       case_root = "tests/cases";
  string       case_name = "";
  string       lane_folder = "";
  bit          checked_state = 1'b0;
  longint      cycle = 0;
  longint      cycle_limit = 60000;
  int          errors = 0;
  bit          finished = 1'b0;
  logic [47:0] heap_base = '0;
  bit          base_written = 1'b0;
  int          phases = 0;
  bit          misses_exact = 1'b1;
  bit          read_reset_check = 1'b0;
  bit          feeding = 1'b0;
  realtime     clk_rise = 0.0;

  // Lane wiring
  logic         quad_valid [4];
  logic         quad_ready [4];
  logic [23:0]  quad_handle [4];
  logic [3:0]   quad_mip [4];
  logic [10:0]  quad_slice [4];
  logic [55:0]  quad_u [4];
  logic [55:0]  quad_v [4];
  logic [1:0]   quad_wrap_u [4];
  logic [1:0]   quad_wrap_v [4];
  logic         addr_valid [4];
  logic         addr_ready [4];
  logic [191:0] addr_address [4];
  logic [3:0]   addr_border [4];

  // AXI4 and APB wiring
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:0]  axi_araddr;
  logic [2:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [2:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [23:0]  scan_out;

  dar_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad0_valid   (quad_valid[0]),
    .quad0_ready   (quad_ready[0]),
    .quad0_handle  (quad_handle[0]),
    .quad0_mip     (quad_mip[0]),
    .quad0_slice   (quad_slice[0]),
    .quad0_u       (quad_u[0]),
    .quad0_v       (quad_v[0]),
    .quad0_wrap_u  (quad_wrap_u[0]),
    .quad0_wrap_v  (quad_wrap_v[0]),
    .addr0_valid   (addr_valid[0]),
    .addr0_ready   (addr_ready[0]),
    .addr0_address (addr_address[0]),
    .addr0_border  (addr_border[0]),
    .quad1_valid   (quad_valid[1]),
    .quad1_ready   (quad_ready[1]),
    .quad1_handle  (quad_handle[1]),
    .quad1_mip     (quad_mip[1]),
    .quad1_slice   (quad_slice[1]),
    .quad1_u       (quad_u[1]),
    .quad1_v       (quad_v[1]),
    .quad1_wrap_u  (quad_wrap_u[1]),
    .quad1_wrap_v  (quad_wrap_v[1]),
    .addr1_valid   (addr_valid[1]),
    .addr1_ready   (addr_ready[1]),
    .addr1_address (addr_address[1]),
    .addr1_border  (addr_border[1]),
    .quad2_valid   (quad_valid[2]),
    .quad2_ready   (quad_ready[2]),
    .quad2_handle  (quad_handle[2]),
    .quad2_mip     (quad_mip[2]),
    .quad2_slice   (quad_slice[2]),
    .quad2_u       (quad_u[2]),
    .quad2_v       (quad_v[2]),
    .quad2_wrap_u  (quad_wrap_u[2]),
    .quad2_wrap_v  (quad_wrap_v[2]),
    .addr2_valid   (addr_valid[2]),
    .addr2_ready   (addr_ready[2]),
    .addr2_address (addr_address[2]),
    .addr2_border  (addr_border[2]),
    .quad3_valid   (quad_valid[3]),
    .quad3_ready   (quad_ready[3]),
    .quad3_handle  (quad_handle[3]),
    .quad3_mip     (quad_mip[3]),
    .quad3_slice   (quad_slice[3]),
    .quad3_u       (quad_u[3]),
    .quad3_v       (quad_v[3]),
    .quad3_wrap_u  (quad_wrap_u[3]),
    .quad3_wrap_v  (quad_wrap_v[3]),
    .addr3_valid   (addr_valid[3]),
    .addr3_ready   (addr_ready[3]),
    .addr3_address (addr_address[3]),
    .addr3_border  (addr_border[3]),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  dar_tb_lane #(.LANE(0)) u_lane0 (
    .clk          (clk),
    .quad_valid   (quad_valid[0]),
    .quad_ready   (quad_ready[0]),
    .quad_handle  (quad_handle[0]),
    .quad_mip     (quad_mip[0]),
    .quad_slice   (quad_slice[0]),
    .quad_u       (quad_u[0]),
    .quad_v       (quad_v[0]),
    .quad_wrap_u  (quad_wrap_u[0]),
    .quad_wrap_v  (quad_wrap_v[0]),
    .addr_valid   (addr_valid[0]),
    .addr_ready   (addr_ready[0]),
    .addr_address (addr_address[0]),
    .addr_border  (addr_border[0])
  );

  dar_tb_lane #(.LANE(1)) u_lane1 (
    .clk          (clk),
    .quad_valid   (quad_valid[1]),
    .quad_ready   (quad_ready[1]),
    .quad_handle  (quad_handle[1]),
    .quad_mip     (quad_mip[1]),
    .quad_slice   (quad_slice[1]),
    .quad_u       (quad_u[1]),
    .quad_v       (quad_v[1]),
    .quad_wrap_u  (quad_wrap_u[1]),
    .quad_wrap_v  (quad_wrap_v[1]),
    .addr_valid   (addr_valid[1]),
    .addr_ready   (addr_ready[1]),
    .addr_address (addr_address[1]),
    .addr_border  (addr_border[1])
  );

  dar_tb_lane #(.LANE(2)) u_lane2 (
    .clk          (clk),
    .quad_valid   (quad_valid[2]),
    .quad_ready   (quad_ready[2]),
    .quad_handle  (quad_handle[2]),
    .quad_mip     (quad_mip[2]),
    .quad_slice   (quad_slice[2]),
    .quad_u       (quad_u[2]),
    .quad_v       (quad_v[2]),
    .quad_wrap_u  (quad_wrap_u[2]),
    .quad_wrap_v  (quad_wrap_v[2]),
    .addr_valid   (addr_valid[2]),
    .addr_ready   (addr_ready[2]),
    .addr_address (addr_address[2]),
    .addr_border  (addr_border[2])
  );

  dar_tb_lane #(.LANE(3)) u_lane3 (
    .clk          (clk),
    .quad_valid   (quad_valid[3]),
    .quad_ready   (quad_ready[3]),
    .quad_handle  (quad_handle[3]),
    .quad_mip     (quad_mip[3]),
    .quad_slice   (quad_slice[3]),
    .quad_u       (quad_u[3]),
    .quad_v       (quad_v[3]),
    .quad_wrap_u  (quad_wrap_u[3]),
    .quad_wrap_v  (quad_wrap_v[3]),
    .addr_valid   (addr_valid[3]),
    .addr_ready   (addr_ready[3]),
    .addr_address (addr_address[3]),
    .addr_border  (addr_border[3])
  );

  dar_tb_axi u_l2 (
    .clk         (clk),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  dar_tb_apb u_apb (
    .pclk        (pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Generate the clocks
  initial begin
    int period_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Start pclk out of phase with clk
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    clk_rise = $realtime;
  end

  // Flag a read that the L2 takes at an edge at which rst_n is low
  always @(posedge clk) begin
    if (read_reset_check && !rst_n && axi_arvalid && axi_arready) begin
      note_error($sformatf("read of %h on id %0d taken while rst_n is low", axi_araddr, axi_arid));
    end
  end

  // Lane access by number

  function automatic int lane_count(input int lane);
    case (lane)
      0: return u_lane0.count;
      1: return u_lane1.count;
      2: return u_lane2.count;
      default: return u_lane3.count;
    endcase
  endfunction

  function automatic logic [383:0] lane_vector(input int lane, input int index);
    case (lane)
      0: return u_lane0.vectors[index];
      1: return u_lane1.vectors[index];
      2: return u_lane2.vectors[index];
      default: return u_lane3.vectors[index];
    endcase
  endfunction

  function automatic int lane_phase_size(input int lane, input int phase);
    case (lane)
      0: return u_lane0.phase_size(phase);
      1: return u_lane1.phase_size(phase);
      2: return u_lane2.phase_size(phase);
      default: return u_lane3.phase_size(phase);
    endcase
  endfunction

  function automatic void lane_queue_phase(input int lane, input int phase, input longint start);
    case (lane)
      0: begin u_lane0.start_cycle = start; u_lane0.queue_phase(phase); end
      1: begin u_lane1.start_cycle = start; u_lane1.queue_phase(phase); end
      2: begin u_lane2.start_cycle = start; u_lane2.queue_phase(phase); end
      default: begin u_lane3.start_cycle = start; u_lane3.queue_phase(phase); end
    endcase
  endfunction

  function automatic void lane_queue_quad(input int lane, input logic [383:0] vector, input int mode,
                                          input longint start);
    case (lane)
      0: begin u_lane0.start_cycle = start; u_lane0.queue_quad(vector, mode); end
      1: begin u_lane1.start_cycle = start; u_lane1.queue_quad(vector, mode); end
      2: begin u_lane2.start_cycle = start; u_lane2.queue_quad(vector, mode); end
      default: begin u_lane3.start_cycle = start; u_lane3.queue_quad(vector, mode); end
    endcase
  endfunction

  function automatic bit lane_idle(input int lane);
    case (lane)
      0: return u_lane0.idle();
      1: return u_lane1.idle();
      2: return u_lane2.idle();
      default: return u_lane3.idle();
    endcase
  endfunction

  function automatic bit lane_drained(input int lane);
    case (lane)
      0: return u_lane0.drained();
      1: return u_lane1.drained();
      2: return u_lane2.drained();
      default: return u_lane3.drained();
    endcase
  endfunction

  function automatic bit lane_resident(input int lane, input int handle);
    case (lane)
      0: return u_lane0.resident.exists(handle);
      1: return u_lane1.resident.exists(handle);
      2: return u_lane2.resident.exists(handle);
      default: return u_lane3.resident.exists(handle);
    endcase
  endfunction

  function automatic int lane_accepted(input int lane);
    case (lane)
      0: return u_lane0.accepted;
      1: return u_lane1.accepted;
      2: return u_lane2.accepted;
      default: return u_lane3.accepted;
    endcase
  endfunction

  function automatic int lane_pending(input int lane);
    case (lane)
      0: return u_lane0.pending.size();
      1: return u_lane1.pending.size();
      2: return u_lane2.pending.size();
      default: return u_lane3.pending.size();
    endcase
  endfunction

  function automatic longint lane_first_ready(input int lane);
    case (lane)
      0: return u_lane0.first_ready;
      1: return u_lane1.first_ready;
      2: return u_lane2.first_ready;
      default: return u_lane3.first_ready;
    endcase
  endfunction

  // Settings that every lane shares
  function automatic void lanes_traffic(input int valid_percent, input int ready_percent, input int ready_run_max);
    u_lane0.valid_percent = valid_percent;
    u_lane1.valid_percent = valid_percent;
    u_lane2.valid_percent = valid_percent;
    u_lane3.valid_percent = valid_percent;
    u_lane0.ready_percent = ready_percent;
    u_lane1.ready_percent = ready_percent;
    u_lane2.ready_percent = ready_percent;
    u_lane3.ready_percent = ready_percent;
    u_lane0.ready_run_max = ready_run_max;
    u_lane1.ready_run_max = ready_run_max;
    u_lane2.ready_run_max = ready_run_max;
    u_lane3.ready_run_max = ready_run_max;
  endfunction

  // Only the base revision ignores coordinate bits 13:12
  function automatic void lanes_scramble_high();
    bit base = lane_folder == "";
    u_lane0.scramble_high = base;
    u_lane1.scramble_high = base;
    u_lane2.scramble_high = base;
    u_lane3.scramble_high = base;
  endfunction

  function automatic void lanes_one_at_a_time(input bit one);
    u_lane0.one_at_a_time = one;
    u_lane1.one_at_a_time = one;
    u_lane2.one_at_a_time = one;
    u_lane3.one_at_a_time = one;
  endfunction

  function automatic void lanes_paused(input bit paused);
    u_lane0.paused = paused;
    u_lane1.paused = paused;
    u_lane2.paused = paused;
    u_lane3.paused = paused;
  endfunction

  function automatic void lanes_accept_mode(input int mode);
    u_lane0.accept_mode = mode;
    u_lane1.accept_mode = mode;
    u_lane2.accept_mode = mode;
    u_lane3.accept_mode = mode;
  endfunction

  function automatic void lanes_relax(input int mode);
    u_lane0.relax_flight(mode);
    u_lane1.relax_flight(mode);
    u_lane2.relax_flight(mode);
    u_lane3.relax_flight(mode);
  endfunction

  function automatic void lanes_in_reset(input bit in_reset);
    u_lane0.in_reset = in_reset;
    u_lane1.in_reset = in_reset;
    u_lane2.in_reset = in_reset;
    u_lane3.in_reset = in_reset;
  endfunction

  function automatic void lanes_abort();
    u_lane0.abort();
    u_lane1.abort();
    u_lane2.abort();
    u_lane3.abort();
  endfunction

  function automatic void lanes_drop_pending();
    u_lane0.pending.delete();
    u_lane1.pending.delete();
    u_lane2.pending.delete();
    u_lane3.pending.delete();
  endfunction

  function automatic void lanes_forget_slots();
    u_lane0.forget_slots();
    u_lane1.forget_slots();
    u_lane2.forget_slots();
    u_lane3.forget_slots();
  endfunction

  function automatic void lanes_quiet(input bit quiet);
    u_lane0.quiet_check = quiet;
    u_lane1.quiet_check = quiet;
    u_lane2.quiet_check = quiet;
    u_lane3.quiet_check = quiet;
    u_l2.quiet_check = quiet;
  endfunction

  function automatic void lanes_powered();
    u_lane0.power_on = 1'b0;
    u_lane1.power_on = 1'b0;
    u_lane2.power_on = 1'b0;
    u_lane3.power_on = 1'b0;
  endfunction

  function automatic void lanes_count_misses_from_reset();
    u_lane0.misses = 0;
    u_lane1.misses = 0;
    u_lane2.misses = 0;
    u_lane3.misses = 0;
    u_lane0.misses_exact = 1'b1;
    u_lane1.misses_exact = 1'b1;
    u_lane2.misses_exact = 1'b1;
    u_lane3.misses_exact = 1'b1;
  endfunction

  function automatic void lanes_released();
    u_lane0.reset_release = cycle;
    u_lane1.reset_release = cycle;
    u_lane2.reset_release = cycle;
    u_lane3.reset_release = cycle;
    u_lane0.first_ready = -1;
    u_lane1.first_ready = -1;
    u_lane2.first_ready = -1;
    u_lane3.first_ready = -1;
  endfunction

  function automatic int total_errors();
    return errors + u_lane0.errors + u_lane1.errors + u_lane2.errors + u_lane3.errors + u_l2.errors + u_apb.errors;
  endfunction

  function automatic bit lanes_all_idle();
    return lane_idle(0) && lane_idle(1) && lane_idle(2) && lane_idle(3);
  endfunction

  function automatic bit lanes_all_drained();
    return lane_drained(0) && lane_drained(1) && lane_drained(2) && lane_drained(3);
  endfunction

  // Report an error of the sequence
  function automatic void note_error(input string text);
    errors++;
    if (errors <= 8) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // A fetch of this handle fails: the L2 answers with an error, the checked state fails the descriptor, or no
  // heap base is set
  function automatic bit will_fail(input int handle);
    return !base_written || u_l2.fails(handle, u_l2.serve_new);
  endfunction

  // Read a case of the reference model
  task automatic load_case(input string name);
    string      directory = {case_root, "/", name};
    logic [63:0] heap_lines [2];
    int         descriptors;
    int         quads = 0;
    case_name = name;
    heap_lines[0] = 64'hFFFF_0000_0000_0000;
    heap_lines[1] = '0;
    $readmemh({directory, "/heap.hex"}, heap_lines);
    if (heap_lines[0][63:48] != 16'd0) begin
      note_error($sformatf("%s/heap.hex is missing", directory));
    end
    heap_base = heap_lines[0][47:0] & ~48'h1F;
    descriptors = u_l2.load({directory, "/desc.hex"}, 1'b0);
    if (descriptors == 0) begin
      note_error($sformatf("%s/desc.hex holds no descriptor", directory));
    end
    u_lane0.load({directory, lane_folder, "/lane0.hex"});
    u_lane1.load({directory, lane_folder, "/lane1.hex"});
    u_lane2.load({directory, lane_folder, "/lane2.hex"});
    u_lane3.load({directory, lane_folder, "/lane3.hex"});
    phases = 0;
    for (int lane = 0; lane < 4; lane++) begin
      quads += lane_count(lane);
    end
    if (u_lane0.last_phase() + 1 > phases) phases = u_lane0.last_phase() + 1;
    if (u_lane1.last_phase() + 1 > phases) phases = u_lane1.last_phase() + 1;
    if (u_lane2.last_phase() + 1 > phases) phases = u_lane2.last_phase() + 1;
    if (u_lane3.last_phase() + 1 > phases) phases = u_lane3.last_phase() + 1;
    if (quads == 0) begin
      note_error($sformatf("%s holds no quads", directory));
    end
    $display("case %s: %0d descriptors, %0d quads (%0d %0d %0d %0d), %0d phases, heap base %h", name, descriptors,
             quads, lane_count(0), lane_count(1), lane_count(2), lane_count(3), phases, heap_base);
  endtask

  // Wait for every lane, with a bound
  task automatic wait_lanes_idle(input int limit);
    longint start = cycle;
    while (!lanes_all_idle() && cycle - start < limit && total_errors() < 20) begin
      @(negedge clk);
    end
    if (!lanes_all_idle() && total_errors() < 20) begin
      note_error($sformatf("lanes not idle after %0d cycles", limit));
    end
  endtask

  task automatic wait_lanes_drained(input int limit);
    longint start = cycle;
    while (!lanes_all_drained() && cycle - start < limit && total_errors() < 20) begin
      @(negedge clk);
    end
    if (!lanes_all_drained() && total_errors() < 20) begin
      note_error($sformatf("lanes not drained after %0d cycles", limit));
    end
  endtask

  // Wait until a third of the phase has been taken
  task automatic wait_mid_traffic(input int phase);
    int     total = 0;
    int     earlier = 0;
    int     taken = 0;
    longint start = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      total += lane_phase_size(lane, phase);
      earlier += lane_accepted(lane);
    end
    while (taken < (total + 2) / 3 && !lanes_all_idle() && cycle - start < 3000) begin
      @(negedge clk);
      taken = -earlier;
      for (int lane = 0; lane < 4; lane++) begin
        taken += lane_accepted(lane);
      end
    end
    if (lanes_all_idle()) begin
      note_error($sformatf("phase %0d ended before the reset", phase));
    end
  endtask

  // Release rst_n at this falling edge and check that the quad ports open soon after
  task automatic release_core(input bit check_ready);
    lanes_quiet(1'b0);
    lanes_in_reset(1'b0);
    rst_n = 1'b1;
    u_l2.in_reset = 1'b0;
    u_l2.new_epoch();
    lanes_forget_slots();
    lanes_released();
    lanes_count_misses_from_reset();
    if (check_ready) begin
      fork
        begin
          repeat (RESET_SETTLE + 1) @(negedge clk);
          for (int lane = 0; lane < 4; lane++) begin
            if (lane_first_ready(lane) < 0) begin
              note_error($sformatf("quad%0d_ready still low %0d cycles after rst_n rose", lane, RESET_SETTLE));
            end
          end
        end
      join_none
    end
  endtask

  // Power up with both resets
  task automatic start_run(input bit program_base);
    rst_n = 1'b0;
    presetn = 1'b0;
    u_l2.in_reset = 1'b1;

    // Judge the lane outputs from the first edge after the reset has reached them
    repeat (RESET_LATENCY) @(posedge clk);
    @(negedge clk);
    lanes_powered();
    $asserton;
    repeat (RESET_SETTLE - RESET_LATENCY) @(posedge clk);
    lanes_quiet(1'b1);
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge clk);
    release_core(1'b1);
    if (program_base) begin
      program_heap();
    end
  endtask

  // Write the heap base and wait for its copy to the clk side
  task automatic program_heap();
    u_apb.write(HEAP_LO, heap_base[31:0]);
    u_apb.write(HEAP_HI, {16'd0, heap_base[47:32]});
    u_apb.check(HEAP_LO, {heap_base[31:5], 5'd0});
    u_apb.check(HEAP_HI, {16'd0, heap_base[47:32]}, 32'h0000_FFFF);
    u_l2.heap_base = heap_base;
    u_l2.forbid_reads = 1'b0;
    wait_copy();
    u_apb.check(STATUS, 32'h4, 32'h14);
    base_written = 1'b1;
  endtask

  // Poll STATUS.COPYING until the settings have reached the clk side
  task automatic wait_copy();
    logic [31:0] status;
    int          polls = 0;
    u_apb.read(STATUS, status);
    while (status[COPYING] && polls < COPY_POLLS) begin
      u_apb.read(STATUS, status);
      polls++;
    end
    if (status[COPYING]) begin
      note_error($sformatf("STATUS.COPYING still set after %0d reads", COPY_POLLS));
    end
  endtask

  // Play one phase on every lane that has quads in it
  task automatic run_phase(input int phase, input bit serial = 1'b0);
    if (serial) begin
      $display("cycle %0d: phase %0d, one lane at a time", cycle, phase);
    end else begin
      $display("cycle %0d: phase %0d", cycle, phase);
    end
    @(negedge clk);
    if (serial) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_phase_size(lane, phase) > 0) begin
          lane_queue_phase(lane, phase, cycle + 1);
          wait_lanes_idle(20000);
          repeat (40) @(negedge clk);
        end
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_queue_phase(lane, phase, cycle + 1);
      end
      wait_lanes_idle(20000);
    end
  endtask

  task automatic run_phases(input int first, input int last);
    for (int phase = first; phase <= last; phase++) begin
      run_phase(phase);
    end
  endtask

  // Quads that now hit in their lane give a clean reference latency
  task automatic probe_hits();
    logic [383:0] vector;
    int           handle;
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = lane_count(lane) - 1; index >= 0; index--) begin
        vector = lane_vector(lane, index);
        handle = int'(vector[375:352]);
        if (lane_resident(lane, handle) && !will_fail(handle)) begin
          lane_queue_quad(lane, vector, CHECK_VECTOR, cycle + 1 + 24 * lane);
          break;
        end
      end
    end
    wait_lanes_idle(2000);
  endtask

  // Lane misses on handles in the table store, all in one cycle, so their tables queue on the fill bus
  task automatic probe_queued_fills();
    logic [383:0] vector;
    int           handle;
    int           chosen [4];
    int           found = 0;
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      chosen[lane] = -1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int source = 0; source < 4 && chosen[lane] < 0; source++) begin
        for (int index = 0; index < lane_count(source) && chosen[lane] < 0; index++) begin
          vector = lane_vector(source, index);
          handle = int'(vector[375:352]);
          if (u_l2.in_store(handle, cycle) && !lane_resident(lane, handle) && !will_fail(handle)
              && handle != chosen[0] && handle != chosen[1] && handle != chosen[2] && handle != chosen[3]) begin
            chosen[lane] = handle;
            lane_queue_quad(lane, vector, CHECK_VECTOR, cycle + 1);
            found++;
          end
        end
      end
    end
    if (found < 2) begin
      note_error($sformatf("only %0d lanes found a handle for the queued fill case", found));
    end
    wait_lanes_idle(2000);
  endtask

  // Lane 0 misses on a stored table in the cycle in which lanes 1 to 3 miss on slow handles, and they miss
  // again in the next cycle beside lane 0's second quad, a hit in the first pass and a miss in the second.
  // No other table reaches the fill bus before lane 0's, so its fill must meet the bound.
  task automatic probe_lookup_queue();
    logic [383:0] quads [int];
    bit           taken [int];
    int           handles [$];
    int           stored;
    int           resident;
    int           latency_min = u_l2.latency_min;
    int           latency_max = u_l2.latency_max;
    lanes_traffic(100, 100, 1);
    quads_by_handle(quads);
    pick_spread(quads, 9, taken, handles);
    if (handles.size() < 9) begin
      return;
    end
    stored = handles[0];
    resident = handles[1];
    for (int second_miss = 0; second_miss < 2; second_miss++) begin
      string second = second_miss ? "misses" : "hits";
      invalidate(1'b0);
      u_l2.latency_min = latency_min;
      u_l2.latency_max = latency_max;

      // Fetch the stored handle through lane 1 as the last lookup, after lane 0's fetch of the handle it will hit.
      // Lookup issue goes round from the last entry issued, which is where lane 0's miss then lands.
      @(negedge clk);
      if (!second_miss) begin
        lane_queue_quad(0, quads[resident], CHECK_VECTOR, cycle + 1);
        wait_lanes_idle(2000);
      end
      lane_queue_quad(1, quads[stored], CHECK_VECTOR, cycle + 1);
      wait_lanes_idle(2000);
      repeat (24) @(negedge clk);

      // Offer two quads on every lane, the other lanes' on handles whose replies come long after lane 0's fill
      $display("cycle %0d: lane 0 misses on stored handle %06h beside six slow misses, then %s", cycle, stored,
               second);
      u_l2.latency_min = 120;
      u_l2.latency_max = 120;
      @(negedge clk);
      lane_queue_quad(0, quads[stored], CHECK_VECTOR, cycle + 1);
      lane_queue_quad(0, quads[second_miss ? handles[8] : resident], CHECK_VECTOR, cycle + 1);
      for (int lane = 1; lane < 4; lane++) begin
        lane_queue_quad(lane, quads[handles[lane + 1]], CHECK_VECTOR, cycle + 1);
        lane_queue_quad(lane, quads[handles[lane + 4]], CHECK_VECTOR, cycle + 1);
      end
      wait_lanes_idle(2000);
      check_lookup_queue_fill(stored, second_miss);
    end
    u_l2.latency_min = latency_min;
    u_l2.latency_max = latency_max;
  endtask

  // The fill of lane 0's quad on the stored handle, its latency less the shortest clean hit
  function automatic void check_lookup_queue_fill(input int stored, input bit second_miss);
    string second = second_miss ? "a miss" : "a hit";
    int    index = u_lane0.sample_kind.size() - 2;
    int    longest;
    int    shortest;
    int    count;
    int    fill;
    gather_samples();
    hit_latency(longest, shortest, count);
    if (count == 0 || index < 0 || u_lane0.sample_handle[index] != stored) begin
      note_error($sformatf("no quad of handle %06h on lane 0, or no hit, to measure", stored));
      return;
    end
    if (u_lane0.sample_kind[index] != KIND_STORE || !u_lane0.sample_clean[index]) begin
      note_error($sformatf("lane 0 quad on handle %06h is no clean miss on the table store", stored));
      return;
    end
    foreach (u_l2.reply_cycles[j]) begin
      if (u_l2.reply_cycles[j] >= u_lane0.sample_accept[index] - 16
          && u_l2.reply_cycles[j] <= u_lane0.sample_taken[index]) begin
        note_error($sformatf("L2 reply for handle %06h during lane 0's fill", u_l2.reply_handles[j]));
      end
    end
    fill = u_lane0.sample_latency[index] - shortest;
    $display("table fill: lane 0 handle %06h accepted %0d beside six lookups, second quad %s, %0d cycles", stored,
             u_lane0.sample_accept[index], second, fill);
    if (fill > TABLE_FILL_BOUND) begin
      note_error($sformatf("table fill %0d of handle %06h on lane 0 beside six lookups, second quad %s, exceeds %0d",
                           fill, stored, second, TABLE_FILL_BOUND));
    end
  endfunction

  // A handle that no case uses, to see a fetch fail
  function automatic logic [383:0] unused_quad(input int lane, input int offset = 0);
    logic [383:0] vector = '0;
    int           handle = 24'hF0_0000 + 24'h1F3 * lane + offset;
    while (u_l2.known(handle) || lane_resident(lane, handle)) begin
      handle++;
    end
    vector[383] = 1'b1;
    vector[375:352] = handle[23:0];
    return near_origin(vector);
  endfunction

  // Coordinates from -1 to 1 lie within one extent of the failed table's 1 x 1 level
  function automatic logic [383:0] near_origin(input logic [383:0] vector);
    for (int p = 0; p < 4; p++) begin
      vector[276 + 14 * p +: 14] = 14'($urandom_range(2)) - 14'd1;
      vector[220 + 14 * p +: 14] = 14'($urandom_range(2)) - 14'd1;
    end
    return vector;
  endfunction

  // Invalidate all and wait for BUSY to clear
  task automatic invalidate(input bit in_flight);
    logic [31:0] status;
    int          polls = 0;
    u_l2.reread_check = 1'b0;

    // Hold the L2 replies for a while: the drain waits for their entries, so BUSY must stay set
    u_l2.hold_replies = in_flight;
    if (in_flight) begin
      misses_exact = 1'b0;
    end
    u_apb.write(CTRL, 32'h1);
    u_apb.read(STATUS, status);
    for (int i = 0; i < 12 && in_flight; i++) begin
      if (!status[BUSY] && u_l2.outstanding.size() > 0) begin
        note_error($sformatf("STATUS.BUSY low while %0d reads of the drained entries are unanswered",
                             u_l2.outstanding.size()));
        break;
      end
      u_apb.read(STATUS, status);
    end
    u_l2.hold_replies = 1'b0;
    while (status[BUSY] && polls < 400 && total_errors() < 20) begin
      u_apb.read(STATUS, status);
      polls++;
    end
    if (status[BUSY]) begin
      note_error("STATUS.BUSY did not clear");
    end
    @(negedge clk);
    $display("cycle %0d: invalidate done after %0d polls", cycle, polls);
    u_l2.new_epoch();
    u_l2.reread_check = 1'b1;
    lanes_forget_slots();
  endtask

  // Core reset alone in mid-traffic, with the L2 reset together
  task automatic core_reset(input bit with_presetn, input int replay);
    logic [31:0] status;
    bit          error;
    if (with_presetn) begin
      $display("cycle %0d: rst_n and presetn asserted", cycle);
    end else begin
      $display("cycle %0d: rst_n asserted", cycle);
    end
    @(negedge clk);
    rst_n = 1'b0;
    if (with_presetn) begin
      presetn = 1'b0;
      base_written = 1'b0;
    end
    u_l2.in_reset = 1'b1;
    lanes_in_reset(1'b1);
    repeat (RESET_SETTLE) @(posedge clk);
    lanes_abort();
    lanes_quiet(1'b1);
    repeat (5) @(negedge pclk);
    if (with_presetn) begin
      presetn = 1'b1;
      u_apb.access_now(1'b1, HEAP_LO, heap_base[31:0], status, error);
      if (error) begin
        note_error("HEAP_LO write in the first cycle after presetn: pslverr");
      end
      u_apb.write(HEAP_HI, {16'd0, heap_base[47:32]});
      u_apb.check(HEAP_LO, {heap_base[31:5], 5'd0});
      u_l2.heap_base = heap_base;
    end
    u_apb.check(STATUS, 32'h0000_000C, 32'h0000_000C);
    u_apb.check(LOOKUPS, 32'd0, 32'd0, 1'b1);
    u_apb.write(MISSES, 32'd0, 1'b1);
    base_written = 1'b1;

    // Offer the phase again from the first cycle after the release
    @(negedge clk);
    lanes_drop_pending();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue_phase(lane, replay, cycle + 1);
    end
    $display("cycle %0d: rst_n released, phase %0d again", cycle, replay);
    release_core(1'b1);
  endtask

  // APB reset alone in mid-traffic; fetches must fail until the heap base is written again
  task automatic apb_reset(input int replay);
    logic [31:0] status;
    bit          error;
    logic [383:0] probe;
    $display("cycle %0d: presetn asserted", cycle);
    @(negedge clk);
    misses_exact = 1'b0;
    u_l2.unsettle_all();
    lanes_paused(1'b1);
    lanes_drop_pending();
    lanes_accept_mode(CHECK_OR_FAILED);
    lanes_relax(CHECK_OR_FAILED);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    base_written = 1'b0;
    u_apb.access_now(1'b0, STATUS, 32'd0, status, error);
    if (error || status[BASE_SET] || status[BUSY] || status[CORE_RESET]) begin
      note_error($sformatf("STATUS read in the first cycle after presetn: %08h, pslverr %b", status, error));
    end
    u_apb.check(HEAP_LO, 32'd0);
    u_apb.check(HEAP_HI, 32'd0);
    wait_lanes_drained(3000);
    wait_copy();

    // Probe a fetch with no heap base
    u_apb.read(STATUS, status);
    if (status[ERROR]) begin
      u_apb.write(STATUS, 32'h2);
    end
    u_l2.forbid_reads = 1'b1;
    @(negedge clk);
    probe = unused_quad(0);
    u_l2.disturb(int'(probe[375:352]));
    lane_queue_quad(0, probe, CHECK_FAILED, cycle + 1);
    lanes_paused(1'b0);
    wait_lanes_drained(3000);
    repeat (ERROR_REPORT_PCLK) @(posedge pclk);
    u_apb.check(STATUS, 32'h2, 32'h6);
    u_apb.check(FAIL, {8'd0, probe[375:352]}, 32'h00FF_FFFF);
    u_apb.write(STATUS, 32'h2);
    u_apb.check(STATUS, 32'h0, 32'h2);

    // Set the heap base again and replay the phase
    program_heap();
    lanes_accept_mode(CHECK_VECTOR);
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue_phase(lane, replay, cycle + 1);
    end
    $display("cycle %0d: heap base written, phase %0d again", cycle, replay);
  endtask

  // One quad of every handle that the case can fetch, taken from any lane
  function automatic void quads_by_handle(output logic [383:0] quads [int]);
    logic [383:0] vector;
    int           handle;
    quads.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < lane_count(lane); index++) begin
        vector = lane_vector(lane, index);
        handle = int'(vector[375:352]);
        if (!will_fail(handle) && !quads.exists(handle)) begin
          quads[handle] = vector;
        end
      end
    end
  endfunction

  // Pick handles of distinct descriptor sets, none in a set already taken
  function automatic void pick_spread(input logic [383:0] quads [int], input int count, inout bit taken [int],
                                      output int picked [$]);
    picked.delete();
    foreach (quads[handle]) begin
      if (picked.size() < count && !taken.exists(handle % 64)) begin
        taken[handle % 64] = 1'b1;
        picked.push_back(handle);
      end
    end
    if (picked.size() < count) begin
      note_error($sformatf("only %0d of %0d handles in distinct sets", picked.size(), count));
    end
  endfunction

  // With 16 slots and one quad at a time, the victims rotate, so 16 handles fetched after an invalidate
  // all stay resident. The first round makes every slot complete once, the second round needs all of
  // them again.
  task automatic check_slot_rotation();
    logic [383:0] quads [int];
    int           handles [$];
    logic [31:0]  first_count;
    logic [31:0]  again_count;
    quads_by_handle(quads);
    foreach (quads[handle]) begin
      if (handles.size() < 16) begin
        handles.push_back(handle);
      end
    end
    if (handles.size() < 16) begin
      note_error($sformatf("only %0d handles for the slot rotation", handles.size()));
      return;
    end
    lanes_traffic(100, 100, 1);
    u_lane0.one_at_a_time = 1'b1;
    for (int round = 0; round < 2; round++) begin
      invalidate(1'b0);
      $display("cycle %0d: slot rotation round %0d, 16 handles on lane 0", cycle, round);
      @(negedge clk);
      foreach (handles[i]) begin
        lane_queue_quad(0, quads[handles[i]], CHECK_VECTOR, cycle + 1);
      end
      wait_lanes_idle(20000);
      u_apb.read(MISSES, first_count);
      @(negedge clk);
      foreach (handles[i]) begin
        lane_queue_quad(0, quads[handles[i]], CHECK_VECTOR, cycle + 1);
      end
      wait_lanes_idle(20000);
      u_apb.read(MISSES, again_count);
      if (again_count != first_count) begin
        note_error($sformatf("%0d of 16 resident handles missed again in round %0d", again_count - first_count, round));
      end
    end
    u_lane0.one_at_a_time = 1'b0;
  endtask

  // A core reset of a single cycle must clear every pipeline stage, so hits in flight never come out
  task automatic check_short_reset();
    logic [383:0] vector;
    int           handle;
    int           found = 0;
    lanes_traffic(100, 100, 1);
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = lane_count(lane) - 1; index >= 0; index--) begin
        vector = lane_vector(lane, index);
        handle = int'(vector[375:352]);
        if (lane_resident(lane, handle) && !will_fail(handle)) begin
          for (int i = 0; i < 60; i++) begin
            lane_queue_quad(lane, vector, CHECK_VECTOR, cycle + 1);
          end
          found++;
          break;
        end
      end
    end
    if (found == 0) begin
      note_error("no resident handle for the short reset");
      return;
    end
    repeat (30) @(negedge clk);
    $display("cycle %0d: rst_n low for one cycle under hits", cycle);
    lanes_paused(1'b1);
    lanes_in_reset(1'b1);
    u_l2.in_reset = 1'b1;
    u_lane0.watch_reset = 1'b1;
    u_lane1.watch_reset = 1'b1;
    u_lane2.watch_reset = 1'b1;
    u_lane3.watch_reset = 1'b1;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;

    // Nothing may come out of the lanes until new quads are offered
    repeat (40) @(negedge clk);
    if (!(u_lane0.reset_seen && u_lane1.reset_seen && u_lane2.reset_seen && u_lane3.reset_seen)) begin
      note_error("a lane showed no reset after rst_n was low for one cycle");
    end
    u_lane0.watch_reset = 1'b0;
    u_lane1.watch_reset = 1'b0;
    u_lane2.watch_reset = 1'b0;
    u_lane3.watch_reset = 1'b0;
    lanes_drop_pending();
    lanes_in_reset(1'b0);
    u_l2.in_reset = 1'b0;
    u_l2.new_epoch();
    lanes_forget_slots();
    lanes_count_misses_from_reset();
    lanes_paused(1'b0);
    run_phase(0);
  endtask

  // Fetch contexts. Entry 3 builds last, and its handle must then hit in the table store. Entry 7 fetches
  // into the free way of a set that holds one table, and that table must stay.
  task automatic check_fetch_contexts();
    logic [383:0] quads [int];
    bit           taken [int];
    int           stored [$];
    int           burst [$];
    int           pair [$];
    int           first;
    lanes_traffic(100, 100, 1);
    u_l2.bursts = 1'b0;
    quads_by_handle(quads);

    // Find two handles of one set
    foreach (quads[handle]) begin
      foreach (quads[other]) begin
        if (pair.size() == 0 && other > handle && other % 64 == handle % 64) begin
          pair.push_back(handle);
          pair.push_back(other);
        end
      end
    end
    if (pair.size() < 2) begin
      note_error("no two handles share a descriptor set");
      return;
    end
    taken[pair[0] % 64] = 1'b1;
    pick_spread(quads, 4, taken, stored);
    pick_spread(quads, 7, taken, burst);
    if (stored.size() < 4 || burst.size() < 7) begin
      return;
    end

    // Lane 3 fetches three handles, then lanes 0 to 2 take them from the table store while lane 3 fetches
    invalidate(1'b0);
    $display("cycle %0d: entry 3 builds last", cycle);
    lanes_one_at_a_time(1'b1);
    @(negedge clk);
    for (int i = 0; i < 3; i++) begin
      lane_queue_quad(3, quads[stored[i]], CHECK_VECTOR, cycle + 1);
    end
    wait_lanes_idle(5000);
    repeat (40) @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue_quad(lane, quads[stored[lane]], CHECK_VECTOR, cycle + 1);
    end
    wait_lanes_idle(5000);
    repeat (40) @(negedge clk);
    lane_queue_quad(0, quads[stored[3]], CHECK_VECTOR, cycle + 1);
    wait_lanes_idle(5000);
    lanes_one_at_a_time(1'b0);

    // Entry 7 is the second miss of lane 3 when all eight entries fill at once
    invalidate(1'b0);
    $display("cycle %0d: entry 7 fetches beside a stored table", cycle);
    @(negedge clk);
    lane_queue_quad(0, quads[pair[0]], CHECK_VECTOR, cycle + 1);
    wait_lanes_idle(5000);
    repeat (40) @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue_quad(lane, quads[burst[lane]], CHECK_VECTOR, cycle + 1);
      lane_queue_quad(lane, quads[lane == 3 ? pair[1] : burst[4 + lane]], CHECK_VECTOR, cycle + 1);
    end
    wait_lanes_idle(5000);
    repeat (40) @(negedge clk);
    first = u_l2.reads_total;
    lane_queue_quad(1, quads[pair[0]], CHECK_VECTOR, cycle + 1);
    wait_lanes_idle(5000);
    if (u_l2.reads_total != first) begin
      note_error($sformatf("handle %06h was read again after a fetch into the other way of its set", pair[0]));
    end
  endtask

  // The invalidate drain must wait for every miss table entry. All eight entries fetch, and each round
  // keeps a different one waiting for its reply while the others finish.
  task automatic check_drain_entries();
    logic [383:0] quads [int];
    bit           taken [int];
    int           handles [$];
    lanes_traffic(100, 100, 1);
    u_l2.bursts = 1'b0;
    quads_by_handle(quads);
    pick_spread(quads, 8, taken, handles);
    if (handles.size() < 8) begin
      return;
    end
    for (int round = 0; round < 8; round++) begin
      invalidate(1'b0);
      $display("cycle %0d: drain with only the entry of handle %06h busy", cycle, handles[round]);
      u_l2.held_handle = handles[round];
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        lane_queue_quad(lane, quads[handles[lane]], CHECK_VECTOR, cycle + 1);
        lane_queue_quad(lane, quads[handles[4 + lane]], CHECK_VECTOR, cycle + 1);
      end
      repeat (300) @(negedge clk);
      if (u_l2.outstanding.size() != 1 || u_l2.presenting) begin
        note_error($sformatf("%0d reads outstanding, expected only the held one", u_l2.outstanding.size()));
      end
      u_l2.held_handle = -1;
      invalidate(1'b1);
      wait_lanes_idle(5000);
    end
  endtask

  // Streams of new handles

  // The vector holds the addresses that its handle's descriptor gives. Some cases expect a failed fetch instead,
  // for a phase that runs without a heap base.
  function automatic bit served_vector(input logic [383:0] vector);
    int handle = int'(vector[375:352]);
    return u_l2.known(handle)
           && u_lane0.model_matches(u_l2.descriptor(handle, 1'b0), u_l2.fails(handle, 1'b0), vector, 1'b1,
                                    vector[195:0]);
  endfunction

  // A quad of the case on a handle never used before, which the L2 serves with the same descriptor, so the
  // vector still holds its addresses
  function automatic logic [383:0] fresh_quad(input logic [383:0] vector);
    int handle = int'(24'($urandom));
    while (u_l2.known(handle)) begin
      handle = int'(24'($urandom));
    end
    u_l2.alias_handle(handle, int'(vector[375:352]));
    vector[375:352] = handle[23:0];
    return vector;
  endfunction

  // Keep every lane offering a quad on a new handle in every cycle while feeding is set
  task automatic feed_fresh_quads();
    logic [383:0] usable [4][$];
    logic [383:0] vector;
    int           next [4];
    for (int lane = 0; lane < 4; lane++) begin
      next[lane] = 0;
      for (int index = 0; index < lane_count(lane); index++) begin
        if (served_vector(lane_vector(lane, index))) begin
          usable[lane].push_back(lane_vector(lane, index));
        end
      end
      if (usable[lane].size() == 0) begin
        note_error($sformatf("lane %0d has no quad to stream", lane));
      end
    end
    while (feeding) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (usable[lane].size() > 0 && lane_pending(lane) < 2) begin
          vector = fresh_quad(usable[lane][next[lane] % usable[lane].size()]);
          lane_queue_quad(lane, vector, CHECK_VECTOR, cycle + 1);
          next[lane]++;
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic start_feed();
    feeding = 1'b1;
    fork
      feed_fresh_quads();
    join_none
  endtask

  task automatic stop_feed(input int limit);
    feeding = 1'b0;
    @(negedge clk);
    lanes_drop_pending();
    wait_lanes_idle(limit);
  endtask

  // Use the heap base with its upper half cleared, so that after presetn a HEAP_LO write alone sets it whole.
  // No copy then carries a half-written base, and every read has exactly one legal address.
  task automatic use_low_heap_base();
    heap_base = {16'd0, heap_base[31:0]};
    program_heap();
  endtask

  // presetn for 3 pclk cycles, then COPYING polled to 0 and the heap base written again. The L2 can hold its
  // read address channel from just before presetn until the cleared copy has arrived, so that reads decided
  // under the old copy are still waiting when it lands. Fetches that meet the cleared copy fail, so quads
  // accepted until the new copy has arrived may get the failed table.
  task automatic reset_settings_in_stream(input bit hold_requests);
    $display("cycle %0d: presetn under the stream", cycle);
    @(negedge clk);
    u_l2.hold_requests = hold_requests;
    @(negedge pclk);
    presetn = 1'b0;
    base_written = 1'b0;
    u_l2.unsettle_all();
    lanes_accept_mode(CHECK_OR_FAILED);
    lanes_relax(CHECK_OR_FAILED);
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    wait_copy();
    @(negedge clk);
    u_l2.hold_requests = 1'b0;
    u_apb.write(HEAP_LO, heap_base[31:0]);
    base_written = 1'b1;
    wait_copy();
    lanes_accept_mode(CHECK_VECTOR);
  endtask

  // Every quad accepted since start was answered within limit cycles
  function automatic void check_answer_limit(input longint start, input int limit);
    int longest = -1;
    int worst = 0;
    int count = 0;
    gather_samples();
    foreach (fig_accept[i]) begin
      if (fig_accept[i] >= start) begin
        count++;
        if (fig_latency[i] > longest) begin
          longest = fig_latency[i];
          worst = i;
        end
      end
    end
    if (count == 0) begin
      note_error("no quad answered in the stream");
      return;
    end
    $display("cycle %0d: %0d quads of the stream answered within %0d cycles", cycle, count, longest);
    if (longest > limit) begin
      note_error($sformatf("lane %0d handle %06h accepted at cycle %0d answered after %0d cycles, limit %0d",
                           fig_lane[worst], fig_handle[worst], fig_accept[worst], longest, limit));
    end
  endfunction

  // rst_n falls 0 to 9 edges after a lane accepted a quad on a new handle, while its fetch is on the way to the
  // AXI port. The L2 side is not reset and answers 3 cycles after each read. No read may be taken once rst_n
  // is low, and quads on other new handles after the reset must get their own descriptors.
  task automatic check_reset_before_read();
    logic [383:0] quads [int];
    int           handles [$];
    int           lane;
    int           first;
    int           others [$];
    int           taken;
    int           resets = 0;
    longint       start;
    lanes_traffic(100, 100, 1);
    u_l2.latency_min = 3;
    u_l2.latency_max = 3;
    u_l2.arready_percent = 100;
    u_l2.bursts = 1'b0;
    quads_by_handle(quads);
    foreach (quads[handle]) begin
      handles.push_back(handle);
    end
    if (handles.size() < 5) begin
      note_error($sformatf("only %0d handles for the reset before a read", handles.size()));
      return;
    end
    read_reset_check = 1'b1;
    for (int fall = 0; fall < 10; fall++) begin
      lane = fall % 4;
      wait_lanes_idle(3000);
      start = cycle;
      while (!u_l2.idle() && cycle - start < 1000) begin
        @(negedge clk);
      end

      // Offer a handle that has not been fetched since the last reset
      first = -1;
      foreach (handles[i]) begin
        if (first < 0 && u_l2.reads_of(handles[i]) == 0 && !lane_resident(lane, handles[i])) begin
          first = handles[i];
        end
      end
      if (first < 0) begin
        note_error("no handle left that has not been fetched");
        break;
      end
      @(negedge clk);
      taken = lane_accepted(lane);
      lane_queue_quad(lane, quads[first], CHECK_VECTOR, cycle + 1);
      start = cycle;
      while (lane_accepted(lane) == taken && cycle - start < 100) begin
        @(negedge clk);
      end

      // Drop rst_n between edge fall and fall + 1, counted from the acceptance. The rule allows it only while
      // the AXI port is idle, so a fall that comes after the read is left out.
      repeat (fall) @(negedge clk);
      if (!u_l2.idle() || u_l2.reads_of(first) > 0) begin
        $display("cycle %0d: read of handle %06h taken within %0d edges, no reset", cycle, first, fall);
        continue;
      end
      $display("cycle %0d: rst_n falls %0d edges after lane %0d accepted handle %06h", cycle, fall, lane, first);
      resets++;
      rst_n = 1'b0;
      lanes_in_reset(1'b1);
      repeat (8) @(posedge clk);
      lanes_abort();
      @(negedge clk);

      // The L2 side keeps running, so only the count of reads restarts with the core
      u_l2.reads = 0;
      release_core(1'b1);

      // Quads on four other handles that have no fetch since the reset, one per lane
      others.delete();
      foreach (handles[i]) begin
        if (others.size() < 4 && handles[(i + fall) % handles.size()] != first) begin
          others.push_back(handles[(i + fall) % handles.size()]);
        end
      end
      @(negedge clk);
      for (int other = 0; other < 4; other++) begin
        lane_queue_quad(other, quads[others[other]], CHECK_VECTOR, cycle + 1);
      end
      wait_lanes_idle(3000);
    end
    read_reset_check = 1'b0;

    // The read leaves the lane about ten edges after the acceptance, so most falls come before it
    if (resets < 8) begin
      note_error($sformatf("only %0d of 10 falls of rst_n came before the read", resets));
    end
  endtask

  // presetn under a stream of fetches of new handles, with the L2 answering 1 cycle after each read. A fetch
  // that the clk side let through under BASE_SET must read at the heap base of that copy, and one that meets
  // the cleared copy fails without a read. The L2 model flags a read at any other address. It holds its read
  // address channel around each presetn, so that reads decided under the old copy are still waiting when the
  // cleared copy lands.
  task automatic check_reads_across_copies(input int rounds);
    logic [47:0] case_base = heap_base;
    $display("cycle %0d: %0d settings resets under fetches of new handles", cycle, rounds);
    lanes_traffic(100, 100, 1);
    u_l2.latency_min = 1;
    u_l2.latency_max = 1;
    u_l2.arready_percent = 100;
    u_l2.bursts = 1'b0;
    misses_exact = 1'b0;
    use_low_heap_base();
    start_feed();
    for (int round = 0; round < rounds; round++) begin
      repeat ($urandom_range(60, 10)) @(negedge clk);
      reset_settings_in_stream(1'b1);
    end
    repeat (100) @(negedge clk);
    stop_feed(5000);
    u_apb.write(STATUS, 32'h2);
    heap_base = case_base;
    program_heap();
  endtask

  // A fetch that fails for want of a heap base, among fetches of new handles whose replies keep coming from
  // an L2 that answers 0 to 20 cycles after each read. The failed table must come within the same limit as
  // every other. Whether a failure meets a full reply path depends on the moment, so the settings are reset
  // several times, each followed by more of the stream than the limit.
  task automatic check_failure_among_replies(input int windows);
    logic [47:0] case_base = heap_base;
    longint      start;
    $display("cycle %0d: failed fetches among streaming replies", cycle);
    lanes_traffic(100, 100, 1);
    u_l2.latency_min = 0;
    u_l2.latency_max = 20;
    u_l2.arready_percent = 100;
    u_l2.bursts = 1'b0;
    misses_exact = 1'b0;
    use_low_heap_base();
    start = cycle;
    start_feed();
    repeat (200) @(negedge clk);
    for (int window = 0; window < windows; window++) begin
      reset_settings_in_stream(1'b0);
      repeat (STREAM_ANSWER_LIMIT + 200) @(negedge clk);
    end
    stop_feed(20000);
    check_answer_limit(start, STREAM_ANSWER_LIMIT);
    u_apb.write(STATUS, 32'h2);
    heap_base = case_base;
    program_heap();
  endtask

  // presetn under a stream of fetches of new handles from an L2 that answers 30 to 300 cycles after each read,
  // with the heap base left cleared for ten times the answer limit. Replies of the reads sent before presetn and
  // the tables of the fetches that fail after it must reach their lanes while the base stays cleared, so every
  // quad of the stream keeps to the limit.
  task automatic check_answers_without_base();
    logic [47:0] case_base = heap_base;
    longint      start;
    $display("cycle %0d: heap base left cleared under a stream of slow fetches", cycle);
    lanes_traffic(100, 100, 1);
    u_l2.latency_min = 30;
    u_l2.latency_max = SLOW_L2_LATENCY;
    u_l2.arready_percent = 100;
    u_l2.bursts = 1'b0;
    misses_exact = 1'b0;
    use_low_heap_base();
    start = cycle;
    start_feed();

    // Clear the settings with every entry's read in flight
    repeat (600) @(negedge clk);
    $display("cycle %0d: presetn under the stream", cycle);
    @(negedge pclk);
    presetn = 1'b0;
    base_written = 1'b0;
    u_l2.unsettle_all();
    lanes_accept_mode(CHECK_OR_FAILED);
    lanes_relax(CHECK_OR_FAILED);
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    wait_copy();

    // Leave the base cleared, then write it again
    repeat (10 * SLOW_STREAM_ANSWER_LIMIT) @(negedge clk);
    $display("cycle %0d: heap base written again", cycle);
    u_apb.write(HEAP_LO, heap_base[31:0]);
    base_written = 1'b1;
    wait_copy();
    lanes_accept_mode(CHECK_VECTOR);

    // Run on past the limit, then judge every answer
    repeat (SLOW_STREAM_ANSWER_LIMIT) @(negedge clk);
    stop_feed(20000);
    check_answer_limit(start, SLOW_STREAM_ANSWER_LIMIT);
    u_apb.write(STATUS, 32'h2);
    heap_base = case_base;
    program_heap();
  endtask

  // A fetch that fails without a read, behind 0 to 7 fetches whose replies are held. The held fetches keep
  // their miss table entries, so the failing fetch takes the entry after them, and FAIL must hold its handle,
  // not that of a held fetch.
  task automatic check_failed_entries();
    logic [383:0] usable [$];
    logic [383:0] vector;
    logic [31:0]  status;
    logic [31:0]  fail;
    string        ids;
    int           lane;
    int           failing;
    int           polls;
    longint       start;
    $display("cycle %0d: failed fetches behind held reads", cycle);
    for (int source = 0; source < 4; source++) begin
      for (int index = 0; index < lane_count(source); index++) begin
        if (served_vector(lane_vector(source, index))) begin
          usable.push_back(lane_vector(source, index));
        end
      end
    end
    if (usable.size() == 0) begin
      note_error("no quad of the case to hold on the miss table");
      return;
    end
    for (int held = 0; held < 8; held++) begin

      // Fetches of new handles whose replies wait, spread over the lanes
      wait_lanes_idle(3000);
      start = cycle;
      while (!u_l2.idle() && cycle - start < 1000) begin
        @(negedge clk);
      end
      u_l2.hold_replies = 1'b1;
      @(negedge clk);
      for (int quad = 0; quad < held; quad++) begin
        vector = fresh_quad(usable[(8 * held + quad) % usable.size()]);
        lane_queue_quad(quad % 4, vector, CHECK_VECTOR, cycle + 1);
      end
      start = cycle;
      while (u_l2.outstanding.size() < held && cycle - start < 1000) begin
        @(negedge clk);
      end
      if (u_l2.outstanding.size() != held) begin
        note_error($sformatf("%0d of %0d reads held", u_l2.outstanding.size(), held));
      end
      ids = "";
      foreach (u_l2.outstanding[i]) begin
        ids = $sformatf("%s %0d", ids, u_l2.outstanding[i].id);
      end

      // Clear the heap base with the reads outstanding
      @(negedge pclk);
      presetn = 1'b0;
      base_written = 1'b0;
      repeat (4) @(negedge pclk);
      presetn = 1'b1;
      wait_copy();
      u_apb.check(STATUS, 32'h0, 32'h6);
      u_apb.check(FAIL, 32'd0);
      u_l2.forbid_reads = 1'b1;

      // Miss on a handle that nothing serves, on a lane with at most one held quad
      @(negedge clk);
      lane = held % 4;
      vector = unused_quad(lane, 24'h1_0000 * (held + 1));
      failing = int'(vector[375:352]);
      u_l2.disturb(failing);
      lane_queue_quad(lane, vector, CHECK_FAILED, cycle + 1);

      // The answer may wait behind a held quad, so poll for the report
      polls = 0;
      u_apb.read(STATUS, status);
      while (!status[ERROR] && polls < 16) begin
        u_apb.read(STATUS, status);
        polls++;
      end
      u_apb.read(FAIL, fail);
      if (!status[ERROR]) begin
        note_error($sformatf("no STATUS.ERROR after the fetch of %06h behind %0d held reads", failing, held));
      end else if (int'(fail[23:0]) != failing) begin
        note_error($sformatf("FAIL %06h, but the fetch of %06h failed behind held reads on IDs%s", fail[23:0],
                             failing, ids));
      end else begin
        $display("cycle %0d: fetch of %06h on lane %0d failed behind held reads on IDs%s, FAIL %06h", cycle,
                 failing, lane, held > 0 ? ids : " none", fail[23:0]);
      end
      u_apb.write(STATUS, 32'h2);

      // Release the held replies, which must not fail
      u_l2.hold_replies = 1'b0;
      wait_lanes_idle(3000);
      u_apb.check(STATUS, 32'h0, 32'h6);
      program_heap();
    end
  endtask

  // Registers against the core state

  task automatic check_counters();
    logic [31:0] lookups;
    logic [31:0] fetches;
    logic [31:0] retries;
    logic [31:0] misses;
    int          lane_misses = u_lane0.misses + u_lane1.misses + u_lane2.misses + u_lane3.misses;
    bit          exact = misses_exact && u_lane0.misses_exact && u_lane1.misses_exact && u_lane2.misses_exact
                         && u_lane3.misses_exact;
    u_apb.read(LOOKUPS, lookups);
    u_apb.read(FETCHES, fetches);
    u_apb.read(RETRIES, retries);
    u_apb.read(MISSES, misses);
    $display("counters: lookups %0d fetches %0d retries %0d misses %0d, L2 reads %0d", lookups, fetches, retries,
             misses, u_l2.reads);
    if (fetches != u_l2.reads) begin
      note_error($sformatf("FETCHES %0d, but the L2 saw %0d reads since the core reset", fetches, u_l2.reads));
    end
    if (lookups < retries || lookups - retries > misses) begin
      note_error($sformatf("LOOKUPS %0d less RETRIES %0d exceeds MISSES %0d", lookups, retries, misses));
    end
    if (fetches > lookups - retries) begin
      note_error($sformatf("FETCHES %0d exceeds answered lookups %0d", fetches, lookups - retries));
    end

    // With no eviction and no failed fetch, every lane miss is known
    if (exact && misses != lane_misses) begin
      note_error($sformatf("MISSES %0d, but the lanes missed %0d times since the core reset", misses, lane_misses));
    end
  endtask

  // Figures from the samples of every lane

  int     fig_lane [$];
  int     fig_kind [$];
  int     fig_handle [$];
  longint fig_accept [$];
  longint fig_taken [$];
  int     fig_latency [$];
  bit     fig_clean [$];

  function automatic void gather_samples();
    fig_lane.delete();
    fig_kind.delete();
    fig_handle.delete();
    fig_accept.delete();
    fig_taken.delete();
    fig_latency.delete();
    fig_clean.delete();
    for (int i = 0; i < u_lane0.sample_kind.size(); i++) add_sample(0, u_lane0.sample_kind[i], u_lane0.sample_handle[i], u_lane0.sample_accept[i], u_lane0.sample_taken[i], u_lane0.sample_latency[i], u_lane0.sample_clean[i]);
    for (int i = 0; i < u_lane1.sample_kind.size(); i++) add_sample(1, u_lane1.sample_kind[i], u_lane1.sample_handle[i], u_lane1.sample_accept[i], u_lane1.sample_taken[i], u_lane1.sample_latency[i], u_lane1.sample_clean[i]);
    for (int i = 0; i < u_lane2.sample_kind.size(); i++) add_sample(2, u_lane2.sample_kind[i], u_lane2.sample_handle[i], u_lane2.sample_accept[i], u_lane2.sample_taken[i], u_lane2.sample_latency[i], u_lane2.sample_clean[i]);
    for (int i = 0; i < u_lane3.sample_kind.size(); i++) add_sample(3, u_lane3.sample_kind[i], u_lane3.sample_handle[i], u_lane3.sample_accept[i], u_lane3.sample_taken[i], u_lane3.sample_latency[i], u_lane3.sample_clean[i]);
  endfunction

  function automatic void add_sample(input int lane, input int kind, input int handle, input longint accept,
                                     input longint taken, input int latency, input bit clean);
    fig_lane.push_back(lane);
    fig_kind.push_back(kind);
    fig_handle.push_back(handle);
    fig_accept.push_back(accept);
    fig_taken.push_back(taken);
    fig_latency.push_back(latency);
    fig_clean.push_back(clean);
  endfunction

  // Longest hit latency, and the shortest as the reference for table fills
  function automatic void hit_latency(output int longest, output int shortest, output int count);
    longest = -1;
    shortest = 1 << 30;
    count = 0;
    foreach (fig_kind[i]) begin
      if (fig_kind[i] == KIND_HIT && fig_clean[i]) begin
        count++;
        if (fig_latency[i] > longest) longest = fig_latency[i];
        if (fig_latency[i] < shortest) shortest = fig_latency[i];
      end
    end
  endfunction

  // Another table could be on the fill bus ahead of this one
  function automatic bit queued(input int i);
    foreach (fig_kind[j]) begin
      if (j != i && fig_kind[j] == KIND_STORE && fig_lane[j] != fig_lane[i] && fig_handle[j] != fig_handle[i]
          && fig_accept[j] >= fig_accept[i] - 16 && fig_accept[j] <= fig_taken[i]) begin
        return 1'b1;
      end
    end
    foreach (u_l2.reply_cycles[j]) begin
      if (u_l2.reply_cycles[j] >= fig_accept[i] - 16 && u_l2.reply_cycles[j] <= fig_taken[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic report_hit_latency();
    int longest;
    int shortest;
    int count;
    if (total_errors() > 0) begin
      $display("hit latency withheld after errors");
      return;
    end
    hit_latency(longest, shortest, count);
    if (count == 0) begin
      note_error("no hit quad with a clean pipeline to measure");
      return;
    end
    $display("hit latency over %0d quads: %0d to %0d cycles", count, shortest, longest);
    $display("FIGURE hit_latency_cycles %0d", longest);
    if (longest > HIT_LATENCY_BOUND) begin
      note_error($sformatf("hit latency %0d exceeds %0d", longest, HIT_LATENCY_BOUND));
    end
  endtask

  task automatic report_table_fill();
    int longest;
    int shortest;
    int count;
    int fill = -1;
    int fill_count = 0;
    int fill_queued = -1;
    int queued_count = 0;
    if (total_errors() > 0) begin
      $display("table fill withheld after errors");
      return;
    end
    hit_latency(longest, shortest, count);
    if (count == 0) begin
      note_error("no hit quad to take the hit latency from");
      return;
    end
    foreach (fig_kind[i]) begin
      if (fig_kind[i] == KIND_STORE && fig_clean[i]) begin
        if (queued(i)) begin
          queued_count++;
          if (fig_latency[i] - shortest > fill_queued) fill_queued = fig_latency[i] - shortest;
        end else begin
          fill_count++;
          if (fig_latency[i] - shortest > fill) fill = fig_latency[i] - shortest;
          $display("table fill: lane %0d handle %06h accepted %0d, %0d cycles", fig_lane[i], fig_handle[i],
                   fig_accept[i], fig_latency[i] - shortest);
        end
      end
    end
    if (fill_count == 0) begin
      note_error("no lane miss on the table store without queueing");
    end else begin
      $display("FIGURE table_fill_cycles %0d", fill);
      if (fill > TABLE_FILL_BOUND) begin
        note_error($sformatf("table fill %0d exceeds %0d", fill, TABLE_FILL_BOUND));
      end
    end
    if (queued_count == 0) begin
      note_error("no queued lane miss on the table store");
    end else begin
      $display("FIGURE queued_table_fill_cycles %0d", fill_queued);
    end
  endtask

  // Quads per cycle over the longest run of clean hits in each lane
  task automatic report_throughput();
    real lowest = 2.0;
    real rate;
    int  best;
    int  run;
    longint first;
    longint best_span;
    if (total_errors() > 0) begin
      $display("hit throughput withheld after errors");
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      best = 0;
      best_span = 1;
      run = 0;
      first = 0;
      foreach (fig_kind[i]) begin
        if (fig_lane[i] != lane) continue;
        if (fig_kind[i] == KIND_HIT && fig_clean[i]) begin
          if (run == 0) first = fig_accept[i];
          run++;
          if (run > best) begin
            best = run;
            best_span = fig_accept[i] - first + 1;
          end
        end else begin
          run = 0;
        end
      end
      if (best < 64) begin
        note_error($sformatf("lane %0d has only %0d hits in a row to measure", lane, best));
        continue;
      end
      rate = real'(best) / real'(best_span);
      $display("lane %0d: %0d hits in %0d cycles", lane, best, best_span);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE hit_quads_per_lane_cycle %0.3f", lowest);
    if (lowest < 1.0) begin
      note_error($sformatf("hit throughput %0.3f quads per lane and cycle", lowest));
    end
  endtask

  // Runs

  task automatic run_workload();
    realtime hits_start;
    lanes_traffic(100, 100, 1);
    u_l2.latency_min = 20;
    u_l2.latency_max = 60;
    start_run(1'b1);
    run_phase(0);

    // The hit phase is the power window
    hits_start = $realtime;
    run_phases(1, phases - 1);
    $display("FIGURE hit_window_start_ns %0d", int'(hits_start));
    $display("FIGURE hit_window_end_ns %0d", int'($realtime));
    gather_samples();
    report_throughput();
    report_hit_latency();
  endtask

  task automatic run_latency();
    lanes_traffic(100, 100, 1);
    u_l2.latency_min = 16;
    u_l2.latency_max = 40;
    start_run(1'b1);
    run_phase(0);

    // Hits one at a time
    lanes_one_at_a_time(1'b1);
    run_phases(1, phases - 1);
    lanes_one_at_a_time(1'b0);
    gather_samples();
    report_hit_latency();
  endtask

  task automatic run_table_fill();
    lanes_traffic(100, 100, 1);
    u_l2.latency_min = 40;
    u_l2.latency_max = 60;
    start_run(1'b1);
    for (int phase = 0; phase < phases; phase++) begin
      lanes_one_at_a_time(phase == 1);
      run_phase(phase, phase == 1);
      repeat (80) @(negedge clk);
    end
    lanes_one_at_a_time(1'b0);
    probe_queued_fills();
    probe_hits();
    probe_lookup_queue();
    gather_samples();
    report_hit_latency();
    report_table_fill();
  endtask

  task automatic run_l2();
    logic [31:0] fail;
    logic [31:0] status;
    bit          allowed [int];
    bit          flagged = 1'b0;
    lanes_traffic(85, 90, 6);
    u_l2.latency_min = 2;
    u_l2.latency_max = 150;
    u_l2.arready_percent = 60;
    u_l2.exokay_percent = 30;
    start_run(1'b0);

    // Phase 0 with no heap base
    u_l2.forbid_reads = 1'b1;
    run_phase(0);
    repeat (ERROR_REPORT_PCLK) @(posedge pclk);
    u_apb.check(STATUS, 32'h2, 32'h6);
    u_apb.read(FAIL, fail);
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < lane_count(lane); index++) begin
        if (lane_vector(lane, index)[379:376] == 4'd0) allowed[int'(lane_vector(lane, index)[375:352])] = 1'b1;
      end
    end
    if (!allowed.exists(int'(fail[23:0]))) begin
      note_error($sformatf("FAIL %06h is no handle of phase 0", fail[23:0]));
    end
    u_apb.write(STATUS, 32'h0);
    u_apb.check(STATUS, 32'h2, 32'h2);
    u_apb.write(STATUS, 32'h2);
    u_apb.check(STATUS, 32'h0, 32'h2);

    // The rest with the heap base set, where fetches that failed without a read may have moved the LRU bits
    u_l2.unsettle_all();
    program_heap();
    run_phases(1, phases - 1);
    repeat (ERROR_REPORT_PCLK) @(posedge pclk);
    allowed.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < lane_count(lane); index++) begin
        if (lane_vector(lane, index)[379:376] != 4'd0
            && u_l2.fails(int'(lane_vector(lane, index)[375:352]), 1'b0)) begin
          allowed[int'(lane_vector(lane, index)[375:352])] = 1'b1;
          flagged = 1'b1;
        end
      end
    end
    u_apb.read(STATUS, status);
    if (status[ERROR] != flagged) begin
      note_error($sformatf("STATUS.ERROR %b after the error replies, expected %b", status[ERROR], flagged));
    end else if (flagged) begin
      u_apb.read(FAIL, fail);
      if (!allowed.exists(int'(fail[23:0]))) begin
        note_error($sformatf("FAIL %06h is no handle that the L2 fails", fail[23:0]));
      end
    end
    if (u_l2.error_replies == 0 && flagged) begin
      note_error("the L2 sent no error reply");
    end
    check_failure_among_replies(3);
    check_answers_without_base();
    if (checked_state) begin
      run_check();
    end
  endtask

  task automatic run_merge(input bit toggle);
    logic [31:0] lookups;
    logic [31:0] retries;
    logic [31:0] misses;
    if (toggle) begin
      lanes_traffic(100, 55, 5);
    end else begin
      lanes_traffic(100, 100, 1);
    end
    u_l2.latency_min = 30;
    u_l2.latency_max = 50;
    start_run(1'b1);
    run_phase(0);

    // Lanes that miss on one handle at once share one entry
    u_apb.read(LOOKUPS, lookups);
    u_apb.read(RETRIES, retries);
    u_apb.read(MISSES, misses);
    if (lookups - retries >= misses) begin
      note_error($sformatf("no miss was merged: %0d lookups answered for %0d misses", lookups - retries, misses));
    end
    run_phases(1, phases - 1);
    u_apb.read(RETRIES, retries);
    if (retries == 0) begin
      note_error("no lookup was retried, so no set had both ways locked");
    end
  endtask

  task automatic run_backpressure();
    lanes_traffic(100, 100, 1);
    u_l2.latency_min = 4;
    u_l2.latency_max = 80;
    u_l2.arready_percent = 50;
    start_run(1'b1);
    run_phases(0, phases - 1);

    // Again from an empty cache, with addr_ready toggling, gaps between quads and L2 replies in bursts
    invalidate(1'b0);
    lanes_traffic(70, 50, 12);
    u_l2.bursts = 1'b1;
    lanes_scramble_high();
    run_phases(0, phases - 1);
    check_slot_rotation();
  endtask

  task automatic run_invalidate();
    int loaded;
    loaded = u_l2.load({case_root, "/", case_name, "/desc_after.hex"}, 1'b1);
    if (loaded == 0) begin
      note_error("desc_after.hex holds no descriptor");
    end
    lanes_traffic(90, 90, 4);
    u_l2.latency_min = 40;
    u_l2.latency_max = 120;
    start_run(1'b1);

    // Change the descriptors and invalidate while phase 0 has misses in flight
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue_phase(lane, 0, cycle + 1);
    end
    while (!u_l2.changed_in_flight() && cycle < u_lane0.start_cycle + 400 && !lanes_all_idle()) begin
      @(negedge clk);
    end
    if (!u_l2.changed_in_flight()) begin
      note_error("no read of a changed descriptor in flight to invalidate against");
    end
    $display("cycle %0d: descriptors changed, %0d reads in flight", cycle, u_l2.outstanding.size());
    u_l2.serve_new = 1'b1;
    lanes_accept_mode(CHECK_OR_NEW);
    lanes_relax(CHECK_OR_NEW);
    invalidate(1'b1);
    lanes_accept_mode(CHECK_NEW);

    // Invalidate again at once, while the lanes refetch
    invalidate(1'b0);
    wait_lanes_idle(20000);
    lanes_accept_mode(CHECK_VECTOR);

    // Phase 2 keeps to unchanged handles, so it is invalidated again in flight
    for (int phase = 1; phase < phases; phase++) begin
      if (phase != 2) begin
        run_phase(phase);
        continue;
      end
      $display("cycle %0d: phase %0d with an invalidate in flight", cycle, phase);
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        lane_queue_phase(lane, phase, cycle + 1);
      end
      while (u_l2.outstanding.size() == 0 && !lanes_all_idle()) begin
        @(negedge clk);
      end
      if (u_l2.outstanding.size() == 0) begin
        note_error("no read in flight at the second invalidate");
      end
      invalidate(1'b1);
      wait_lanes_idle(20000);
    end
    check_invalidate_across_presetn();
  endtask

  task automatic run_resets();
    lanes_traffic(90, 90, 4);
    u_l2.latency_min = 20;
    u_l2.latency_max = 60;
    start_run(1'b1);
    for (int phase = 0; phase < phases; phase++) begin
      $display("cycle %0d: phase %0d", cycle, phase);
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        lane_queue_phase(lane, phase, cycle + 1);
      end
      wait_mid_traffic(phase);
      if (phase % 3 == 0) begin
        core_reset(1'b0, phase);
      end else if (phase % 3 == 1) begin
        apb_reset(phase);
      end else begin
        core_reset(1'b1, phase);
      end
      wait_lanes_idle(20000);
    end
    check_short_reset();
    check_reset_before_read();
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] lookups;
    logic [31:0] misses;
    logic [31:0] fetches;
    logic [383:0] vector;
    bit          allowed [int];
    bit          error;
    lanes_traffic(80, 100, 1);
    u_l2.latency_min = 10;
    u_l2.latency_max = 40;
    start_run(1'b0);

    // Reset values
    $display("cycle %0d: reset values", cycle);
    u_apb.check(CTRL, 32'd0);
    u_apb.check(STATUS, 32'd0, 32'h0000_000F);
    u_apb.check(HEAP_LO, 32'd0);
    u_apb.check(HEAP_HI, 32'd0);
    u_apb.check(FAIL, 32'd0);
    u_apb.check(LOOKUPS, 32'd0);
    u_apb.check(FETCHES, 32'd0);
    u_apb.check(RETRIES, 32'd0);
    u_apb.check(MISSES, 32'd0);

    // Offsets with no register
    $display("cycle %0d: unmapped offsets", cycle);
    check_unmapped(12'h014);
    check_unmapped(12'h018);
    check_unmapped(12'h01C);
    check_unmapped(12'h030);
    check_unmapped(12'h100);
    check_unmapped(12'h808);
    check_unmapped(12'hFFC);
    u_apb.check(HEAP_LO, 32'd0);

    // Heap base fields
    $display("cycle %0d: heap base", cycle);
    u_apb.write(HEAP_LO, 32'hFFFF_FFFF);
    u_apb.check(HEAP_LO, 32'hFFFF_FFE0);
    u_apb.check(STATUS, 32'h4, 32'hF);
    u_apb.write(HEAP_HI, 32'hFFFF_FFFF);
    u_apb.check(HEAP_HI, 32'h0000_FFFF, 32'h0000_FFFF);
    u_apb.write(HEAP_LO | 12'h3, 32'h1234_567F);
    u_apb.check(HEAP_LO | 12'h1, 32'h1234_5660);
    u_apb.write(HEAP_HI | 12'h2, 32'h0000_ABCD);
    u_apb.check(HEAP_HI, 32'h0000_ABCD, 32'h0000_FFFF);

    // Read-only fields ignore writes
    u_apb.write(STATUS, 32'hFFFF_FFFD);
    u_apb.check(STATUS, 32'h4, 32'hF);
    u_apb.write(FAIL, 32'h00AB_CDEF);
    u_apb.check(FAIL, 32'd0);
    u_apb.write(LOOKUPS, 32'h1234);
    u_apb.check(LOOKUPS, 32'd0);

    // presetn alone clears the settings, and an access right after it works
    $display("cycle %0d: presetn alone", cycle);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    u_apb.access_now(1'b0, HEAP_HI, 32'd0, value, error);
    if (error || value[15:0] != 16'd0) begin
      note_error($sformatf("HEAP_HI read in the first cycle after presetn: %08h, pslverr %b", value, error));
    end
    u_apb.check(HEAP_LO, 32'd0);
    u_apb.check(STATUS, 32'h0, 32'hF);

    // Fetches fail with no heap base; ERROR is write 1 to clear
    $display("cycle %0d: failed fetches", cycle);
    wait_copy();
    u_l2.forbid_reads = 1'b1;
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      vector = near_origin(lane_vector(lane, 0));
      if (vector[383]) begin
        u_l2.disturb(int'(vector[375:352]));
        lane_queue_quad(lane, vector, CHECK_FAILED, cycle + 1);
        allowed[int'(vector[375:352])] = 1'b1;
      end
    end
    wait_lanes_idle(3000);
    repeat (ERROR_REPORT_PCLK) @(posedge pclk);
    u_apb.check(STATUS, 32'h2, 32'hF);
    u_apb.read(FAIL, value);
    if (!allowed.exists(int'(value[23:0]))) begin
      note_error($sformatf("FAIL %06h is no handle that failed", value[23:0]));
    end
    u_apb.write(FAIL, 32'h0);
    u_apb.check(FAIL, value);
    u_apb.write(STATUS, 32'h0000_000D);
    u_apb.check(STATUS, 32'h2, 32'hF);
    u_apb.write(STATUS, 32'h2);
    u_apb.check(STATUS, 32'h0, 32'hF);

    // Traffic moves the counters
    $display("cycle %0d: traffic", cycle);
    program_heap();
    u_apb.check(STATUS, 32'h4, 32'hF);
    run_phases(0, phases - 1);
    u_apb.read(LOOKUPS, lookups);
    u_apb.read(MISSES, misses);
    u_apb.read(FETCHES, fetches);
    if (lookups == 0 || misses == 0 || fetches == 0) begin
      note_error($sformatf("counters did not move: lookups %0d misses %0d fetches %0d", lookups, misses, fetches));
    end
    check_counters();

    // presetn alone keeps the counters
    @(negedge pclk);
    presetn = 1'b0;
    base_written = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    u_apb.access_now(1'b1, HEAP_HI, {16'd0, heap_base[47:32]}, value, error);
    if (error) begin
      note_error("HEAP_HI write in the first cycle after presetn: pslverr");
    end
    u_apb.check(HEAP_HI, {16'd0, heap_base[47:32]}, 32'h0000_FFFF);
    u_apb.check(LOOKUPS, lookups);
    u_apb.check(MISSES, misses);
    program_heap();
    check_failed_entries();

    // Invalidate all, then the same quads fetch again
    $display("cycle %0d: invalidate", cycle);
    invalidate(1'b0);
    invalidate(1'b0);
    u_apb.check(CTRL, 32'd0);
    check_invalidate_flushes(6);

    // Queued invalidates, each behind a drain that waits for a slow fetch
    u_l2.latency_min = 200;
    u_l2.latency_max = 260;
    check_invalidate_flushes(3, 1'b1);
    u_l2.latency_min = 10;
    u_l2.latency_max = 40;
    run_phase(0);
    u_apb.read(FETCHES, value);
    if (value <= fetches) begin
      note_error($sformatf("FETCHES %0d did not grow after the invalidate (before %0d)", value, fetches));
    end

    // Core reset alone, asserted while a FETCHES read completes. The core side answers the request 17 to 18 ns
    // after the access starts, and rst_n falls about 20 ns after that, before the APB side takes read_data. The
    // read must return the count or pslverr.
    $display("cycle %0d: core reset alone, under a FETCHES read", cycle);
    u_apb.read(FETCHES, count);
    fork
      begin
        @(negedge pclk);
        #37;
        @(negedge clk);
        rst_n = 1'b0;
        u_l2.in_reset = 1'b1;
        lanes_in_reset(1'b1);
      end
    join_none
    u_apb.access(1'b0, FETCHES, 32'd0, value, error);
    if (!error && value != count) begin
      note_error($sformatf("FETCHES read under the core reset: %0d with no pslverr, expected %0d", value, count));
    end

    // Clk side registers answer pslverr, settings stay
    repeat (RESET_SETTLE) @(posedge clk);
    lanes_abort();
    lanes_quiet(1'b1);
    repeat (5) @(posedge pclk);
    u_apb.check(STATUS, 32'hC, 32'hF);
    u_apb.check(LOOKUPS, 32'd0, 32'd0, 1'b1);
    u_apb.check(FETCHES, 32'd0, 32'd0, 1'b1);
    u_apb.check(RETRIES, 32'd0, 32'd0, 1'b1);
    u_apb.check(MISSES, 32'd0, 32'd0, 1'b1);
    u_apb.write(LOOKUPS, 32'd0, 1'b1);
    u_apb.check(HEAP_LO, {heap_base[31:5], 5'd0});
    @(negedge clk);
    release_core(1'b1);
    repeat (4) @(posedge pclk);
    u_apb.check(STATUS, 32'h4, 32'hF);
    u_apb.check(LOOKUPS, 32'd0);
    u_apb.check(MISSES, 32'd0);
    run_phase(0);
    check_reads_across_short_resets(4);
    check_reads_across_copies(4);
  endtask

  // MISSES reads, each right after a LOOKUPS read, under a core reset too short for the APB side to see. rst_n
  // falls 3.2 ns before the pclk edge at which the APB side raises the read request and stays low for 5.3 ns,
  // five or six clk edges. The core reset then covers the request's arrival on the clk side and ends about 6 ns
  // after that pclk edge. Each round puts the fall of rst_n at another part of the clk period, and traffic
  // between the rounds moves the counters again.
  task automatic check_reads_across_short_resets(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        run_phase(0);
      end
      read_across_short_reset(real'(round) / real'(rounds), real'(round + 1) / real'(rounds));
    end
  endtask

  // The read must return MISSES from before the reset, the cleared count or pslverr, never the LOOKUPS value of
  // the access before
  task automatic read_across_short_reset(input real early, input real late);
    logic [31:0] lookups;
    logic [31:0] misses;
    logic [31:0] value;
    real         ahead;
    bit          error;
    longint      start;
    wait_lanes_idle(3000);
    start = cycle;
    while (!u_l2.idle() && cycle - start < 1000) begin
      @(negedge clk);
    end

    // Take two counts that differ
    u_apb.read(MISSES, misses);
    u_apb.read(LOOKUPS, lookups);
    if (lookups == 0 || lookups == misses) begin
      note_error($sformatf("LOOKUPS %0d and MISSES %0d cannot tell the two reads apart", lookups, misses));
      return;
    end

    // Pulse rst_n across the first access edge of the MISSES read
    wait_fall_phase(early, late, ahead);
    $display("cycle %0d: short core reset under a MISSES read, rst_n falls %0.2f clk periods ahead of a clk edge",
             cycle, ahead);
    fork
      begin
        @(posedge pclk iff (apb_psel && !apb_penable && apb_paddr == MISSES));
        #6.8;
        rst_n = 1'b0;
        u_l2.in_reset = 1'b1;
        lanes_in_reset(1'b1);
        #5.3;
        release_core(1'b1);
      end
    join_none
    u_apb.access_now(1'b0, MISSES, 32'd0, value, error);
    if (error) begin
      $display("cycle %0d: MISSES read under the short core reset: pslverr", cycle);
    end else if (value == misses || value == 32'd0) begin
      $display("cycle %0d: MISSES read under the short core reset: %0d, %0d before the reset", cycle, value,
               misses);
    end else begin
      note_error($sformatf("MISSES read under a short core reset: %0d with no pslverr, expected %0d or 0, LOOKUPS %0d",
                           value, misses, lookups));
    end

    // Check that the reset cleared the counters and kept the settings
    repeat (4) @(posedge pclk);
    u_apb.check(STATUS, 32'h4, 32'hF);
    u_apb.check(LOOKUPS, 32'd0);
    u_apb.check(MISSES, 32'd0);
    u_apb.check(HEAP_LO, {heap_base[31:5], 5'd0});
  endtask

  // Wait for a falling pclk edge from which an access has rst_n fall, 11.8 ns later, between the given parts of
  // a clk period ahead of a rising clk edge. The phase moves by about a third of a clk period every pclk cycle.
  task automatic wait_fall_phase(input real early, input real late, output real ahead);
    real period = real'(int'(period_ns * 1000.0)) / 1000.0;
    real since;
    int  edges = 0;
    do begin
      @(negedge pclk);
      since = $realtime + 11.8 - clk_rise;
      ahead = 1.0 - (since - period * $floor(since / period)) / period;
      edges++;
    end while ((ahead < early || ahead >= late) && edges < 64);
    if (ahead < early || ahead >= late) begin
      note_error($sformatf("no pclk edge in 64 puts the fall of rst_n %0.2f to %0.2f clk periods ahead", early, late));
    end
  endtask

  // Descriptor check

  // Wait for the error reports to cross, compare STATUS.ERROR and FAIL, and clear ERROR
  task automatic check_error_report(input string step, input bit expected, input bit allowed [int]);
    logic [31:0] status;
    logic [31:0] fail;
    repeat (ERROR_REPORT_PCLK) @(posedge pclk);
    u_apb.read(STATUS, status);
    if (status[ERROR] != expected) begin
      note_error($sformatf("%s: STATUS.ERROR %b, expected %b", step, status[ERROR], expected));
    end else if (expected) begin
      u_apb.read(FAIL, fail);
      if (!allowed.exists(int'(fail[23:0]))) begin
        note_error($sformatf("%s: FAIL %06h is no handle that may fail first", step, fail[23:0]));
      end else begin
        $display("cycle %0d: %s, FAIL %06h", cycle, step, fail[23:0]);
      end
    end
    u_apb.write(STATUS, 32'h2);
    u_apb.check(STATUS, 32'h0, 32'h2);
  endtask

  task automatic check_fail_is(input string step, input int handle);
    bit allowed [int];
    allowed[handle] = 1'b1;
    check_error_report(step, 1'b1, allowed);
  endtask

  // The handles of some phases that fail, and the error report that they leave
  task automatic check_failed_handles(input int first, input int last);
    bit allowed [int];
    int handle;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < lane_count(lane); index++) begin
        handle = int'(lane_vector(lane, index)[375:352]);
        if (int'(lane_vector(lane, index)[379:376]) >= first && int'(lane_vector(lane, index)[379:376]) <= last
            && will_fail(handle)) begin
          allowed[handle] = 1'b1;
        end
      end
    end
    $display("cycle %0d: %0d handles of phases %0d to %0d fail", cycle, allowed.size(), first, last);
    check_error_report($sformatf("phases %0d to %0d", first, last), allowed.size() > 0, allowed);
  endtask

  // Every handle of a phase has been read from the L2 this often since the invalidate
  function automatic void check_reads(input int phase, input int count);
    int handle;
    int wrong = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < lane_count(lane); index++) begin
        handle = int'(lane_vector(lane, index)[375:352]);
        if (int'(lane_vector(lane, index)[379:376]) == phase && u_l2.reads_of(handle) != count) begin
          wrong++;
          if (wrong <= 4) begin
            note_error($sformatf("phase %0d: handle %06h read %0d times, expected %0d", phase, handle,
                                 u_l2.reads_of(handle), count));
          end
        end
      end
    end
  endfunction

  function automatic int phase_handle(input int lane, input int phase);
    for (int index = 0; index < lane_count(lane); index++) begin
      if (int'(lane_vector(lane, index)[379:376]) == phase) begin
        return int'(lane_vector(lane, index)[375:352]);
      end
    end
    note_error($sformatf("lane %0d has no quad in phase %0d", lane, phase));
    return -1;
  endfunction

  // A phase whose lane misses must reach the top as the given number of miss requests
  task automatic run_counted_phase(input int phase, input int lane_misses);
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    u_apb.read(MISSES, misses_before);
    run_phase(phase);
    u_apb.read(MISSES, misses_after);
    if (misses_after - misses_before != lane_misses) begin
      note_error($sformatf("phase %0d: %0d lane misses, expected %0d", phase, misses_after - misses_before,
                           lane_misses));
    end
  endtask

  // Two fetches whose replies the L2 sends back to back, first before second
  task automatic run_ordered_phase(input int phase, input int first, input int second);
    int     replies = u_l2.reply_handles.size();
    longint start;
    longint gap;
    $display("cycle %0d: phase %0d, reply of %06h just ahead of %06h", cycle, phase, first, second);
    u_l2.hold_replies = 1'b1;
    u_l2.first_handle = first;
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue_phase(lane, phase, cycle + 1);
    end
    start = cycle;
    while (u_l2.outstanding.size() < 2 && cycle - start < 400) begin
      @(negedge clk);
    end
    if (u_l2.outstanding.size() < 2) begin
      note_error($sformatf("phase %0d: %0d reads outstanding, expected 2", phase, u_l2.outstanding.size()));
    end

    // Release both replies once both are due
    repeat (u_l2.latency_max + 1) @(negedge clk);
    u_l2.hold_replies = 1'b0;
    wait_lanes_idle(3000);
    if (u_l2.reply_handles.size() != replies + 2) begin
      note_error($sformatf("phase %0d: %0d replies, expected 2", phase, u_l2.reply_handles.size() - replies));
      return;
    end
    gap = u_l2.reply_cycles[replies + 1] - u_l2.reply_cycles[replies];
    $display("cycle %0d: replies of %06h and %06h %0d cycles apart", cycle, u_l2.reply_handles[replies],
             u_l2.reply_handles[replies + 1], gap);
    if (u_l2.reply_handles[replies] != first || u_l2.reply_handles[replies + 1] != second || gap > 4) begin
      note_error($sformatf("phase %0d: replies of %06h and %06h %0d cycles apart", phase, u_l2.reply_handles[replies],
                           u_l2.reply_handles[replies + 1], gap));
    end
  endtask

  // The check case: sampled codes, failed codes, a merged and refetched failure, and an error reply next to a
  // failed check in either order
  task automatic run_check();
    bit empty [int];
    int merged;
    int error;
    int swizzled;
    $display("cycle %0d: check case", cycle);
    u_l2.forget();
    load_case("check");
    u_l2.latency_min = 6;
    u_l2.latency_max = 40;
    u_l2.arready_percent = 70;
    u_l2.bursts = 1'b0;
    program_heap();
    invalidate(1'b0);
    u_apb.write(STATUS, 32'h2);
    u_apb.check(STATUS, 32'h0, 32'h2);

    // Every code that the check passes is sampled, in swizzle modes 0 to 2 and with reserved bits set
    lanes_traffic(85, 90, 6);
    run_phase(0);
    check_error_report("sampled codes", 1'b0, empty);
    check_reads(0, 1);

    // Every reserved code, and swizzle mode 3, fails its one fetch
    run_phase(1);
    check_failed_handles(1, 1);
    check_reads(1, 1);

    // Lanes 0 and 1 miss on one failing handle in the same cycle and share its fetch
    lanes_traffic(100, 100, 1);
    merged = phase_handle(0, 2);
    run_counted_phase(2, 2);
    check_fail_is("merged miss", merged);
    if (u_l2.reads_of(merged) != 1) begin
      note_error($sformatf("merged miss: handle %06h read %0d times, expected once", merged, u_l2.reads_of(merged)));
    end

    // Lane 0 has cleared its tag, and dar_desc has not kept the descriptor, so both ask again
    run_counted_phase(3, 1);
    check_fail_is("second miss in the lane", merged);
    if (u_l2.reads_of(merged) != 2) begin
      note_error($sformatf("second miss in the lane: handle %06h read %0d times, expected twice", merged,
                           u_l2.reads_of(merged)));
    end
    run_counted_phase(4, 1);
    check_fail_is("miss in a third lane", merged);
    if (u_l2.reads_of(merged) != 3) begin
      note_error($sformatf("miss in a third lane: handle %06h read %0d times, expected 3 times", merged,
                           u_l2.reads_of(merged)));
    end

    // FAIL keeps the first of an error reply and a failed check that follow each other
    error = phase_handle(0, 5);
    swizzled = phase_handle(1, 5);
    run_ordered_phase(5, error, swizzled);
    check_fail_is("error reply first", error);
    run_ordered_phase(6, swizzled, error);
    check_fail_is("failed check first", swizzled);
    if (u_l2.reads_of(error) != 2 || u_l2.reads_of(swizzled) != 2) begin
      note_error($sformatf("handles %06h and %06h read %0d and %0d times, expected twice each", error, swizzled,
                           u_l2.reads_of(error), u_l2.reads_of(swizzled)));
    end
  endtask

  // Every invalidate must flush the lanes and the descriptor cache, so a handle that lane 0 keeps
  // asking for misses and is fetched exactly once after each of them
  task automatic check_invalidate_flushes(input int count, input bit queued = 1'b0);
    logic [383:0] vector = '0;
    logic [31:0]  misses_before;
    logic [31:0]  misses_after;
    logic [31:0]  fetches_before;
    logic [31:0]  fetches_after;
    logic [31:0]  status;
    for (int index = 0; index < lane_count(0) && !vector[383]; index++) begin
      if (!will_fail(int'(lane_vector(0, index)[375:352]))) begin
        vector = lane_vector(0, index);
      end
    end
    $display("cycle %0d: %0d invalidates under a stream of handle %06h", cycle, count, vector[375:352]);
    u_lane0.valid_percent = 25;
    @(negedge clk);
    lane_queue_quad(0, vector, CHECK_VECTOR, cycle + 1);
    repeat (100) @(negedge clk);
    u_apb.read(MISSES, misses_before);
    u_apb.read(FETCHES, fetches_before);
    for (int i = 0; i < count; i++) begin
      top_up(vector);

      // A second write while the first invalidate runs is queued and flushes again after it
      if (queued) begin
        u_apb.write(CTRL, 32'h1);
      end
      invalidate(1'b0);
      repeat (i) @(negedge pclk);
    end

    // Let the stream run on until the last flush has been seen
    top_up(vector);
    repeat (400) @(negedge clk);
    u_lane0.pending.delete();
    wait_lanes_idle(20000);
    u_lane0.valid_percent = 80;
    u_apb.read(MISSES, misses_after);
    u_apb.read(FETCHES, fetches_after);
    if (misses_after - misses_before != count * (queued ? 2 : 1)
        || fetches_after - fetches_before != count * (queued ? 2 : 1)) begin
      note_error($sformatf("%0d invalidates gave %0d lane misses and %0d fetches", count * (queued ? 2 : 1),
                           misses_after - misses_before, fetches_after - fetches_before));
    end
  endtask

  // presetn while an invalidate drains behind a held fetch, then the heap base and CTRL.INVALIDATE are written
  // again. The held reply is let go as the second write starts, so the old drain ends about a pclk cycle
  // ahead of the new request, which must then run a drain of its own.
  task automatic check_invalidate_across_presetn();
    logic [383:0] quads [int];
    logic [383:0] unchanged [int];
    bit           taken [int];
    int           handles [$];
    logic [31:0]  status;
    int           polls = 0;
    longint       start;
    lanes_traffic(100, 100, 1);
    quads_by_handle(quads);
    foreach (quads[handle]) begin
      if (!u_l2.changed(handle)) begin
        unchanged[handle] = quads[handle];
      end
    end
    pick_spread(unchanged, 4, taken, handles);
    if (handles.size() < 4) begin
      return;
    end

    // Fetch four handles and hold the reply of the first
    invalidate(1'b0);
    $display("cycle %0d: invalidate behind the held fetch of handle %06h, then presetn", cycle, handles[0]);
    u_l2.held_handle = handles[0];
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue_quad(lane, unchanged[handles[lane]], CHECK_VECTOR, cycle + 1);
    end
    repeat (40) @(negedge clk);
    start = cycle;
    while ((u_l2.outstanding.size() != 1 || u_l2.presenting) && cycle - start < 400) begin
      @(negedge clk);
    end
    if (u_l2.outstanding.size() != 1 || u_l2.presenting) begin
      note_error($sformatf("%0d reads outstanding, expected only the held one", u_l2.outstanding.size()));
    end
    u_apb.write(CTRL, 32'h1);
    u_apb.check(STATUS, 32'h1, 32'h1);

    // Reset the APB side for three pclk cycles and set the heap base again
    @(negedge pclk);
    presetn = 1'b0;
    base_written = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    u_apb.write(HEAP_LO, heap_base[31:0]);
    u_apb.write(HEAP_HI, {16'd0, heap_base[47:32]});
    base_written = 1'b1;

    // Let the held reply go as the second write starts
    fork
      begin
        @(negedge pclk);
        u_l2.held_handle = -1;
      end
    join_none
    u_apb.write(CTRL, 32'h1);
    $display("cycle %0d: CTRL.INVALIDATE written again, held reply let go", cycle);
    u_apb.read(STATUS, status);
    if (!status[BUSY]) begin
      note_error("STATUS.BUSY low right after the second CTRL.INVALIDATE");
    end
    while (status[BUSY] && polls < 400 && total_errors() < 20) begin
      u_apb.read(STATUS, status);
      polls++;
    end
    if (status[BUSY]) begin
      note_error("STATUS.BUSY did not clear after the second CTRL.INVALIDATE");
    end
    u_l2.new_epoch();
    lanes_forget_slots();
    wait_lanes_idle(3000);

    // The flush has emptied every lane, so the four handles are fetched again
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue_quad(lane, unchanged[handles[lane]], CHECK_VECTOR, cycle + 1);
    end
    wait_lanes_idle(3000);
    for (int lane = 0; lane < 4; lane++) begin
      if (u_l2.reads_of(handles[lane]) != 1) begin
        note_error($sformatf("handle %06h read %0d times after the second invalidate, expected once", handles[lane],
                             u_l2.reads_of(handles[lane])));
      end
    end
  endtask

  // Keep lane 0 supplied with quads on one handle
  task automatic top_up(input logic [383:0] vector);
    @(negedge clk);
    while (u_lane0.pending.size() < 400) begin
      lane_queue_quad(0, vector, CHECK_VECTOR, cycle + 1);
    end
  endtask

  task automatic check_unmapped(input logic [11:0] offset);
    u_apb.check(offset, 32'd0, 32'd0, 1'b1);
    u_apb.write(offset, 32'hFFFF_FFFF, 1'b1);
  endtask

  task automatic run_layouts();
    lanes_traffic(85, 85, 4);
    u_l2.latency_min = 6;
    u_l2.latency_max = 40;
    u_l2.arready_percent = 80;
    u_l2.bursts = 1'b1;
    lanes_scramble_high();
    start_run(1'b1);
    run_phases(0, phases - 1);
    if (checked_state) begin
      check_failed_handles(0, phases - 1);
    end
    check_fetch_contexts();
    check_drain_entries();
  endtask

  // Wrap modes, first back to back with addr_ready high. The second pass starts from an empty cache with
  // addr_ready low in runs, so that border flags also wait in the lanes' output buffers.
  task automatic run_wrap();
    lanes_traffic(100, 100, 1);
    u_l2.latency_min = 8;
    u_l2.latency_max = 40;
    start_run(1'b1);
    run_phases(0, phases - 1);

    invalidate(1'b0);
    lanes_traffic(100, 40, 6);
    lanes_scramble_high();
    run_phases(0, phases - 1);
  endtask

  // End of a run
  task automatic finish_run();
    longint start = cycle;
    int     reads;
    wait_lanes_idle(20000);
    while (!u_l2.idle() && cycle - start < 2000) begin
      @(negedge clk);
    end
    if (!u_l2.idle()) begin
      note_error("reads still outstanding at the end");
    end

    // Nothing moves once the lanes are idle
    reads = u_l2.reads_total;
    repeat (64) @(negedge clk);
    if (u_l2.reads_total != reads) begin
      note_error("AXI reads with every lane idle");
    end
    check_counters();
    @(negedge pclk);
    if (u_apb.transfers != u_apb.accesses) begin
      note_error($sformatf("%0d APB transfers for %0d accesses", u_apb.transfers, u_apb.accesses));
    end
    $display("run %s: %0d cycles, %0d quads, %0d L2 reads, %0d APB accesses", test_name, cycle,
             u_lane0.returned + u_lane1.returned + u_lane2.returned + u_lane3.returned, u_l2.reads_total,
             u_apb.accesses);
    conclude();
  endtask

  function automatic void conclude();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Stop early once errors pile up, and bound every run
  always @(negedge clk) begin
    if (!finished && total_errors() >= 20) begin
      $display("stopping after %0d errors", total_errors());
      conclude();
    end
    if (!finished && cycle > cycle_limit) begin
      note_error($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle_limit));
      conclude();
    end
  end

  initial begin
    string requested_case;

    // Silence the design's assertions until the first reset has reached every register
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($test$plusargs("rev=final") || $test$plusargs("rev=checked")) begin
      lane_folder = "/final";
      u_lane0.final_revision = 1'b1;
      u_lane1.final_revision = 1'b1;
      u_lane2.final_revision = 1'b1;
      u_lane3.final_revision = 1'b1;
    end
    if ($test$plusargs("rev=checked")) begin
      lane_folder = "/checked";
      checked_state = 1'b1;
      u_l2.check_descriptors = 1'b1;
    end
    if (!$value$plusargs("case=%s", requested_case)) begin
      requested_case = test_name == "apb" ? "latency" : test_name;
    end
    if ($test$plusargs("verbose")) begin
      u_lane0.verbose = 1'b1;
      u_lane1.verbose = 1'b1;
      u_lane2.verbose = 1'b1;
      u_lane3.verbose = 1'b1;
      u_l2.verbose = 1'b1;
    end
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    if (checked_state) begin
      $display("checked state vectors");
    end else if (lane_folder != "") begin
      $display("final revision vectors");
    end
    load_case(requested_case);
    if (total_errors() == 0) begin
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "table_fill": run_table_fill();
        "l2": run_l2();
        "merge": run_merge($test$plusargs("ready=toggle"));
        "backpressure": run_backpressure();
        "invalidate": run_invalidate();
        "resets": run_resets();
        "apb": run_apb();
        "layouts": run_layouts();
        "wrap": run_wrap();
        default: note_error($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
