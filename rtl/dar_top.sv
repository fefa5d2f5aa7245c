// Descriptor and address resolver top

module dar_top (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Lane 0 quads and addresses
  input  logic         quad0_valid,
  output logic         quad0_ready,
  input  logic [23:0]  quad0_handle,
  input  logic [3:0]   quad0_mip,
  input  logic [10:0]  quad0_slice,
  input  logic [55:0]  quad0_u,
  input  logic [55:0]  quad0_v,
  input  logic [1:0]   quad0_wrap_u,
  input  logic [1:0]   quad0_wrap_v,
  output logic         addr0_valid,
  input  logic         addr0_ready,
  output logic [191:0] addr0_address,
  output logic [3:0]   addr0_border,

  // Lane 1 quads and addresses
  input  logic         quad1_valid,
  output logic         quad1_ready,
  input  logic [23:0]  quad1_handle,
  input  logic [3:0]   quad1_mip,
  input  logic [10:0]  quad1_slice,
  input  logic [55:0]  quad1_u,
  input  logic [55:0]  quad1_v,
  input  logic [1:0]   quad1_wrap_u,
  input  logic [1:0]   quad1_wrap_v,
  output logic         addr1_valid,
  input  logic         addr1_ready,
  output logic [191:0] addr1_address,
  output logic [3:0]   addr1_border,

  // Lane 2 quads and addresses
  input  logic         quad2_valid,
  output logic         quad2_ready,
  input  logic [23:0]  quad2_handle,
  input  logic [3:0]   quad2_mip,
  input  logic [10:0]  quad2_slice,
  input  logic [55:0]  quad2_u,
  input  logic [55:0]  quad2_v,
  input  logic [1:0]   quad2_wrap_u,
  input  logic [1:0]   quad2_wrap_v,
  output logic         addr2_valid,
  input  logic         addr2_ready,
  output logic [191:0] addr2_address,
  output logic [3:0]   addr2_border,

  // Lane 3 quads and addresses
  input  logic         quad3_valid,
  output logic         quad3_ready,
  input  logic [23:0]  quad3_handle,
  input  logic [3:0]   quad3_mip,
  input  logic [10:0]  quad3_slice,
  input  logic [55:0]  quad3_u,
  input  logic [55:0]  quad3_v,
  input  logic [1:0]   quad3_wrap_u,
  input  logic [1:0]   quad3_wrap_v,
  output logic         addr3_valid,
  input  logic         addr3_ready,
  output logic [191:0] addr3_address,
  output logic [3:0]   addr3_border,

  // AXI4 read port to the L2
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
  input  logic         axi_rlast,

  // APB3 registers
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Resets
  logic [3:0]   lane_reset_n;
  logic         desc_reset_n;
  logic         core_reset_n;
  logic         apb_reset_n;

  // Fill bus and its hops through the lanes
  logic         fill_valid;
  logic [1:0]   fill_beat;
  logic [255:0] fill_data;
  logic [23:0]  fill_header;
  logic [19:0]  fill_target;
  logic         fill_flush;
  logic         fill_hold;
  logic         lane0_fwd_fill_valid;
  logic [1:0]   lane0_fwd_fill_beat;
  logic [255:0] lane0_fwd_fill_data;
  logic [23:0]  lane0_fwd_fill_header;
  logic [19:0]  lane0_fwd_fill_target;
  logic         lane0_fwd_fill_flush;
  logic         lane0_fwd_fill_hold;
  logic         lane1_fwd_fill_valid;
  logic [1:0]   lane1_fwd_fill_beat;
  logic [255:0] lane1_fwd_fill_data;
  logic [23:0]  lane1_fwd_fill_header;
  logic [19:0]  lane1_fwd_fill_target;
  logic         lane1_fwd_fill_flush;
  logic         lane1_fwd_fill_hold;
  logic         lane2_fwd_fill_valid;
  logic [1:0]   lane2_fwd_fill_beat;
  logic [255:0] lane2_fwd_fill_data;
  logic [23:0]  lane2_fwd_fill_header;
  logic [19:0]  lane2_fwd_fill_target;
  logic         lane2_fwd_fill_flush;
  logic         lane2_fwd_fill_hold;
  logic         lane3_fwd_fill_valid;
  logic [1:0]   lane3_fwd_fill_beat;
  logic [255:0] lane3_fwd_fill_data;
  logic [23:0]  lane3_fwd_fill_header;
  logic [19:0]  lane3_fwd_fill_target;
  logic         lane3_fwd_fill_flush;
  logic         lane3_fwd_fill_hold;

  // Miss path
  logic [3:0]   lane0_miss_valid;
  logic [95:0]  lane0_miss_handle;
  logic [15:0]  lane0_miss_slot;
  logic [2:0]   lane0_fwd_miss_valid;
  logic [71:0]  lane0_fwd_miss_handle;
  logic [11:0]  lane0_fwd_miss_slot;
  logic [3:0]   lane1_miss_valid;
  logic [95:0]  lane1_miss_handle;
  logic [15:0]  lane1_miss_slot;
  logic [2:0]   lane1_fwd_miss_valid;
  logic [71:0]  lane1_fwd_miss_handle;
  logic [11:0]  lane1_fwd_miss_slot;
  logic [3:0]   lane2_miss_valid;
  logic [95:0]  lane2_miss_handle;
  logic [15:0]  lane2_miss_slot;
  logic [2:0]   lane2_fwd_miss_valid;
  logic [71:0]  lane2_fwd_miss_handle;
  logic [11:0]  lane2_fwd_miss_slot;
  logic [3:0]   lane3_miss_valid;
  logic [95:0]  lane3_miss_handle;
  logic [15:0]  lane3_miss_slot;
  logic [2:0]   lane3_fwd_miss_valid;
  logic [71:0]  lane3_fwd_miss_handle;
  logic [11:0]  lane3_fwd_miss_slot;

  // Descriptor partition
  logic         lookup_ready;
  logic         lookup_valid;
  logic [2:0]   lookup_id;
  logic [23:0]  lookup_handle;
  logic         lookup_retry;
  logic [2:0]   lookup_retry_id;
  logic         fetch_valid;
  logic [2:0]   fetch_id;
  logic [23:0]  fetch_handle;
  logic         reply_valid;
  logic         reply_ready;
  logic [2:0]   reply_id;
  logic [255:0] reply_data;
  logic         reply_error;
  logic         table_valid;
  logic [2:0]   table_id;
  logic [1:0]   table_beat;
  logic [255:0] table_data;
  logic [23:0]  table_header;
  logic         desc_flush;

  // Miss table and AXI reader
  logic         read_issue;
  logic [2:0]   read_issue_id;
  logic         read_sent;
  logic         fail_issue;
  logic [2:0]   fail_issue_id;
  logic [7:0]   read_pending;
  logic [7:0]   fail_pending;
  logic [7:0]   reply_pending;
  logic [191:0] entry_handle;
  logic [159:0] entry_target;
  logic         table_empty;
  logic [3:0]   request_valid;
  logic         error_valid;
  logic [23:0]  error_handle;

  // Crossings
  logic         settings_request;
  logic [42:0]  settings_heap_base;
  logic         settings_base_set;
  logic         settings_ack;
  logic         settings_valid;
  logic [42:0]  heap_base;
  logic         base_set;
  logic         invalidate_request;
  logic         invalidate_request_sync;
  logic         invalidate_done;
  logic         read_request;
  logic [1:0]   read_select;
  logic         read_ack;
  logic [31:0]  read_data;
  logic         error_request;
  logic [23:0]  error_report_handle;
  logic         error_ack;
  logic [127:0] counters;

  // Unused partition outputs
  logic         unused_outputs;

  // Distribute the resets
  dar_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .lane_reset_n (lane_reset_n),
    .desc_reset_n (desc_reset_n),
    .core_reset_n (core_reset_n),
    .apb_reset_n  (apb_reset_n)
  );

  // Lane 0
  dar_lane u_lane0 (
    .clk              (clk),
    .rst_n            (lane_reset_n[0]),
    .quad_valid       (quad0_valid),
    .quad_ready       (quad0_ready),
    .quad_handle      (quad0_handle),
    .quad_mip         (quad0_mip),
    .quad_slice       (quad0_slice),
    .quad_u           (quad0_u),
    .quad_v           (quad0_v),
    .quad_wrap_u      (quad0_wrap_u),
    .quad_wrap_v      (quad0_wrap_v),
    .addr_valid       (addr0_valid),
    .addr_ready       (addr0_ready),
    .addr_address     (addr0_address),
    .addr_border      (addr0_border),
    .fill_valid       (fill_valid),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .fill_header      (fill_header),
    .fill_target      (fill_target),
    .fill_flush       (fill_flush),
    .fill_hold        (fill_hold),
    .fwd_fill_valid   (lane0_fwd_fill_valid),
    .fwd_fill_beat    (lane0_fwd_fill_beat),
    .fwd_fill_data    (lane0_fwd_fill_data),
    .fwd_fill_header  (lane0_fwd_fill_header),
    .fwd_fill_target  (lane0_fwd_fill_target),
    .fwd_fill_flush   (lane0_fwd_fill_flush),
    .fwd_fill_hold    (lane0_fwd_fill_hold),
    .miss_valid       (lane0_miss_valid),
    .miss_handle      (lane0_miss_handle),
    .miss_slot        (lane0_miss_slot),
    .fwd_miss_valid   (lane0_fwd_miss_valid),
    .fwd_miss_handle  (lane0_fwd_miss_handle),
    .fwd_miss_slot    (lane0_fwd_miss_slot),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  // Lane 1
  dar_lane u_lane1 (
    .clk              (clk),
    .rst_n            (lane_reset_n[1]),
    .quad_valid       (quad1_valid),
    .quad_ready       (quad1_ready),
    .quad_handle      (quad1_handle),
    .quad_mip         (quad1_mip),
    .quad_slice       (quad1_slice),
    .quad_u           (quad1_u),
    .quad_v           (quad1_v),
    .quad_wrap_u      (quad1_wrap_u),
    .quad_wrap_v      (quad1_wrap_v),
    .addr_valid       (addr1_valid),
    .addr_ready       (addr1_ready),
    .addr_address     (addr1_address),
    .addr_border      (addr1_border),
    .fill_valid       (lane0_fwd_fill_valid),
    .fill_beat        (lane0_fwd_fill_beat),
    .fill_data        (lane0_fwd_fill_data),
    .fill_header      (lane0_fwd_fill_header),
    .fill_target      (lane0_fwd_fill_target),
    .fill_flush       (lane0_fwd_fill_flush),
    .fill_hold        (lane0_fwd_fill_hold),
    .fwd_fill_valid   (lane1_fwd_fill_valid),
    .fwd_fill_beat    (lane1_fwd_fill_beat),
    .fwd_fill_data    (lane1_fwd_fill_data),
    .fwd_fill_header  (lane1_fwd_fill_header),
    .fwd_fill_target  (lane1_fwd_fill_target),
    .fwd_fill_flush   (lane1_fwd_fill_flush),
    .fwd_fill_hold    (lane1_fwd_fill_hold),
    .miss_valid       (lane1_miss_valid),
    .miss_handle      (lane1_miss_handle),
    .miss_slot        (lane1_miss_slot),
    .fwd_miss_valid   (lane1_fwd_miss_valid),
    .fwd_miss_handle  (lane1_fwd_miss_handle),
    .fwd_miss_slot    (lane1_fwd_miss_slot),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  // Lane 2
  dar_lane u_lane2 (
    .clk              (clk),
    .rst_n            (lane_reset_n[2]),
    .quad_valid       (quad2_valid),
    .quad_ready       (quad2_ready),
    .quad_handle      (quad2_handle),
    .quad_mip         (quad2_mip),
    .quad_slice       (quad2_slice),
    .quad_u           (quad2_u),
    .quad_v           (quad2_v),
    .quad_wrap_u      (quad2_wrap_u),
    .quad_wrap_v      (quad2_wrap_v),
    .addr_valid       (addr2_valid),
    .addr_ready       (addr2_ready),
    .addr_address     (addr2_address),
    .addr_border      (addr2_border),
    .fill_valid       (lane1_fwd_fill_valid),
    .fill_beat        (lane1_fwd_fill_beat),
    .fill_data        (lane1_fwd_fill_data),
    .fill_header      (lane1_fwd_fill_header),
    .fill_target      (lane1_fwd_fill_target),
    .fill_flush       (lane1_fwd_fill_flush),
    .fill_hold        (lane1_fwd_fill_hold),
    .fwd_fill_valid   (lane2_fwd_fill_valid),
    .fwd_fill_beat    (lane2_fwd_fill_beat),
    .fwd_fill_data    (lane2_fwd_fill_data),
    .fwd_fill_header  (lane2_fwd_fill_header),
    .fwd_fill_target  (lane2_fwd_fill_target),
    .fwd_fill_flush   (lane2_fwd_fill_flush),
    .fwd_fill_hold    (lane2_fwd_fill_hold),
    .miss_valid       (lane2_miss_valid),
    .miss_handle      (lane2_miss_handle),
    .miss_slot        (lane2_miss_slot),
    .fwd_miss_valid   (lane2_fwd_miss_valid),
    .fwd_miss_handle  (lane2_fwd_miss_handle),
    .fwd_miss_slot    (lane2_fwd_miss_slot),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  // Lane 3
  dar_lane u_lane3 (
    .clk              (clk),
    .rst_n            (lane_reset_n[3]),
    .quad_valid       (quad3_valid),
    .quad_ready       (quad3_ready),
    .quad_handle      (quad3_handle),
    .quad_mip         (quad3_mip),
    .quad_slice       (quad3_slice),
    .quad_u           (quad3_u),
    .quad_v           (quad3_v),
    .quad_wrap_u      (quad3_wrap_u),
    .quad_wrap_v      (quad3_wrap_v),
    .addr_valid       (addr3_valid),
    .addr_ready       (addr3_ready),
    .addr_address     (addr3_address),
    .addr_border      (addr3_border),
    .fill_valid       (lane2_fwd_fill_valid),
    .fill_beat        (lane2_fwd_fill_beat),
    .fill_data        (lane2_fwd_fill_data),
    .fill_header      (lane2_fwd_fill_header),
    .fill_target      (lane2_fwd_fill_target),
    .fill_flush       (lane2_fwd_fill_flush),
    .fill_hold        (lane2_fwd_fill_hold),
    .fwd_fill_valid   (lane3_fwd_fill_valid),
    .fwd_fill_beat    (lane3_fwd_fill_beat),
    .fwd_fill_data    (lane3_fwd_fill_data),
    .fwd_fill_header  (lane3_fwd_fill_header),
    .fwd_fill_target  (lane3_fwd_fill_target),
    .fwd_fill_flush   (lane3_fwd_fill_flush),
    .fwd_fill_hold    (lane3_fwd_fill_hold),
    .miss_valid       (lane3_miss_valid),
    .miss_handle      (lane3_miss_handle),
    .miss_slot        (lane3_miss_slot),
    .fwd_miss_valid   (lane3_fwd_miss_valid),
    .fwd_miss_handle  (lane3_fwd_miss_handle),
    .fwd_miss_slot    (lane3_fwd_miss_slot),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // Chain the miss path from the east
  assign lane0_fwd_miss_valid = lane1_miss_valid[2:0];
  assign lane0_fwd_miss_handle = lane1_miss_handle[71:0];
  assign lane0_fwd_miss_slot = lane1_miss_slot[11:0];
  assign lane1_fwd_miss_valid = lane2_miss_valid[2:0];
  assign lane1_fwd_miss_handle = lane2_miss_handle[71:0];
  assign lane1_fwd_miss_slot = lane2_miss_slot[11:0];
  assign lane2_fwd_miss_valid = lane3_miss_valid[2:0];
  assign lane2_fwd_miss_handle = lane3_miss_handle[71:0];
  assign lane2_fwd_miss_slot = lane3_miss_slot[11:0];
  assign lane3_fwd_miss_valid = '0;
  assign lane3_fwd_miss_handle = '0;
  assign lane3_fwd_miss_slot = '0;

  // Leave open the fourth request of lanes 1 to 3 and lane 3's forwarded fill
  assign unused_outputs = ^{lane1_miss_valid[3], lane1_miss_handle[95:72], lane1_miss_slot[15:12],
                            lane2_miss_valid[3], lane2_miss_handle[95:72], lane2_miss_slot[15:12],
                            lane3_miss_valid[3], lane3_miss_handle[95:72], lane3_miss_slot[15:12],
                            lane3_fwd_fill_valid, lane3_fwd_fill_beat, lane3_fwd_fill_data,
                            lane3_fwd_fill_header, lane3_fwd_fill_target, lane3_fwd_fill_flush,
                            lane3_fwd_fill_hold, scan_in[23:20]};

  // Descriptor partition
  dar_desc u_desc (
    .clk             (clk),
    .rst_n           (desc_reset_n),
    .lookup_ready    (lookup_ready),
    .lookup_valid    (lookup_valid),
    .lookup_id       (lookup_id),
    .lookup_handle   (lookup_handle),
    .lookup_retry    (lookup_retry),
    .lookup_retry_id (lookup_retry_id),
    .fetch_valid     (fetch_valid),
    .fetch_id        (fetch_id),
    .fetch_handle    (fetch_handle),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_id        (reply_id),
    .reply_data      (reply_data),
    .reply_error     (reply_error),
    .table_valid     (table_valid),
    .table_id        (table_id),
    .table_beat      (table_beat),
    .table_data      (table_data),
    .table_header    (table_header),
    .flush           (desc_flush),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // Tie the top's own chains until they are stitched
  assign scan_out[23:20] = '0;

  // Miss table and lookup issue
  dar_top_miss u_miss (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .miss_valid      (lane0_miss_valid),
    .miss_handle     (lane0_miss_handle),
    .miss_slot       (lane0_miss_slot),
    .lookup_ready    (lookup_ready),
    .lookup_valid    (lookup_valid),
    .lookup_id       (lookup_id),
    .lookup_handle   (lookup_handle),
    .lookup_retry    (lookup_retry),
    .lookup_retry_id (lookup_retry_id),
    .fetch_valid     (fetch_valid),
    .fetch_id        (fetch_id),
    .fetch_handle    (fetch_handle),
    .table_valid     (table_valid),
    .table_id        (table_id),
    .table_beat      (table_beat),
    .lookup_enable   (settings_valid),
    .base_set        (base_set),
    .read_issue      (read_issue),
    .read_issue_id   (read_issue_id),
    .fail_issue      (fail_issue),
    .fail_issue_id   (fail_issue_id),
    .read_pending    (read_pending),
    .fail_pending    (fail_pending),
    .reply_pending   (reply_pending),
    .entry_handle    (entry_handle),
    .entry_target    (entry_target),
    .table_empty     (table_empty),
    .request_valid   (request_valid)
  );

  // AXI4 reader
  dar_top_axi u_axi (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_pending   (read_pending),
    .fail_pending   (fail_pending),
    .reply_pending  (reply_pending),
    .entry_handle   (entry_handle),
    .read_issue     (read_issue),
    .read_issue_id  (read_issue_id),
    .read_sent      (read_sent),
    .fail_issue     (fail_issue),
    .fail_issue_id  (fail_issue_id),
    .heap_base      (heap_base),
    .base_set       (base_set),
    .reply_valid    (reply_valid),
    .reply_ready    (reply_ready),
    .reply_id       (reply_id),
    .reply_data     (reply_data),
    .reply_error    (reply_error),
    .error_valid    (error_valid),
    .error_handle   (error_handle),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  // Fill broadcast and invalidate
  dar_top_fill u_fill (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .table_valid        (table_valid),
    .table_id           (table_id),
    .table_beat         (table_beat),
    .table_data         (table_data),
    .table_header       (table_header),
    .entry_target       (entry_target),
    .table_empty        (table_empty),
    .invalidate_request (invalidate_request_sync),
    .invalidate_done    (invalidate_done),
    .desc_flush         (desc_flush),
    .fill_valid         (fill_valid),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .fill_header        (fill_header),
    .fill_target        (fill_target),
    .fill_flush         (fill_flush),
    .fill_hold          (fill_hold)
  );

  // Event counters
  dar_top_counters u_counters (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .lookup_event  (lookup_valid),
    .fetch_event   (read_sent),
    .retry_event   (lookup_retry),
    .request_valid (request_valid),
    .counters      (counters)
  );

  // Core side of the crossings
  dar_top_cdc u_cdc (
    .clk                     (clk),
    .reset_n                 (core_reset_n),
    .settings_request        (settings_request),
    .settings_heap_base      (settings_heap_base),
    .settings_base_set       (settings_base_set),
    .settings_ack            (settings_ack),
    .settings_valid          (settings_valid),
    .heap_base               (heap_base),
    .base_set                (base_set),
    .invalidate_request      (invalidate_request),
    .invalidate_request_sync (invalidate_request_sync),
    .read_request            (read_request),
    .read_select             (read_select),
    .counters                (counters),
    .read_ack                (read_ack),
    .read_data               (read_data),
    .error_valid             (error_valid),
    .error_handle            (error_handle),
    .error_request           (error_request),
    .error_report_handle     (error_report_handle),
    .error_ack               (error_ack)
  );

  // APB3 registers
  dar_top_apb u_apb (
    .pclk               (pclk),
    .reset_n            (apb_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_reset_n       (core_reset_n),
    .settings_request   (settings_request),
    .settings_heap_base (settings_heap_base),
    .settings_base_set  (settings_base_set),
    .settings_ack       (settings_ack),
    .settings_valid     (settings_valid),
    .invalidate_request (invalidate_request),
    .invalidate_done    (invalidate_done),
    .read_request       (read_request),
    .read_select        (read_select),
    .read_ack           (read_ack),
    .read_data          (read_data),
    .error_request      (error_request),
    .error_handle       (error_report_handle),
    .error_ack          (error_ack)
  );

endmodule
