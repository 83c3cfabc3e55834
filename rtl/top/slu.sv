// Stream load unit

module slu (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          pclk,
  input  logic          presetn,

  // Scan
  input  logic          scan_en,
  input  logic [47:0]   scan_in,
  output logic [47:0]   scan_out,

  // Descriptor port
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,

  // AXI4 read manager
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [5:0]    m_axi_arid,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic [3:0]    m_axi_arcache,
  output logic [2:0]    m_axi_arprot,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [5:0]    m_axi_rid,
  input  logic [511:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,

  // Kernel read port 0
  input  logic          krd0_req_valid,
  output logic          krd0_req_ready,
  input  logic          krd0_req_shape,
  input  logic [9:0]    krd0_req_record,
  input  logic [5:0]    krd0_req_word,
  output logic          krd0_rsp_valid,
  output logic [255:0]  krd0_rsp_data,
  input  logic          krd0_swap_valid,
  output logic          krd0_swap_ready,
  output logic          krd0_half,

  // Kernel read port 1
  input  logic          krd1_req_valid,
  output logic          krd1_req_ready,
  input  logic          krd1_req_shape,
  input  logic [9:0]    krd1_req_record,
  input  logic [5:0]    krd1_req_word,
  output logic          krd1_rsp_valid,
  output logic [255:0]  krd1_rsp_data,
  input  logic          krd1_swap_valid,
  output logic          krd1_swap_ready,
  output logic          krd1_half,

  // Kernel read port 2
  input  logic          krd2_req_valid,
  output logic          krd2_req_ready,
  input  logic          krd2_req_shape,
  input  logic [9:0]    krd2_req_record,
  input  logic [5:0]    krd2_req_word,
  output logic          krd2_rsp_valid,
  output logic [255:0]  krd2_rsp_data,
  input  logic          krd2_swap_valid,
  output logic          krd2_swap_ready,
  output logic          krd2_half,

  // Kernel read port 3
  input  logic          krd3_req_valid,
  output logic          krd3_req_ready,
  input  logic          krd3_req_shape,
  input  logic [9:0]    krd3_req_record,
  input  logic [5:0]    krd3_req_word,
  output logic          krd3_rsp_valid,
  output logic [255:0]  krd3_rsp_data,
  input  logic          krd3_swap_valid,
  output logic          krd3_swap_ready,
  output logic          krd3_half,

  // APB4 slave
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic          apb_pready,
  output logic [31:0]   apb_prdata,
  output logic          apb_pslverr
);

  logic                core_reset_sync_n;
  logic                apb_reset_core_n;
  logic                apb_reset_sync_n;
  logic                core_reset_apb_n;
  logic                core_reset_n;
  logic                core_crossing_reset_n;
  logic                core_running;

  logic                cmd_valid;
  logic                cmd_ready;
  logic                cmd_gather;
  logic [39:0]         cmd_base;
  logic [39:0]         cmd_stride;
  logic [6:0]          cmd_length;
  logic [12:0]         cmd_count;
  logic [3:0]          cmd_axi_cache;
  logic [2:0]          cmd_axi_prot;
  logic                cmd_axi_error;

  logic                beat_valid;
  logic                beat_ready;
  logic [511:0]        beat_data;
  logic [7:0]          beat_word_valid;
  logic [15:0]         beat_lane;
  logic [7:0]          beat_last;

  logic [3:0][1:0]     dist_valid;
  logic [3:0][127:0]   dist_data;
  logic [3:0][1:0]     dist_last;
  logic [3:0]          dist_ready;

  logic                fill_start;
  logic [6:0]          fill_length;
  logic                fill_half;
  logic [3:0][10:0]    fill_count;
  logic [3:0]          fill_done;
  logic [3:0]          fill_idle;
  logic [3:0]          fill_swap_request;
  logic [3:0]          fill_swap_grant;
  logic [3:0]          fill_kernel_half;

  logic [11:0]         status;
  logic                reject_event;
  logic [2:0]          reject_code;
  logic                stream_done;

  logic                request_toggle;
  logic [2:0]          request_index;
  logic                request_write;
  logic [1:0]          request_clear;
  logic                acknowledge_toggle;
  logic [15:0]         response_data;
  logic                config_toggle;
  logic [6:0]          config_data;
  logic                config_acknowledge;

  // Synchronize both resets into both clock domains
  slu_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_sync_n)
  );

  slu_sync u_apb_reset_core_sync (
    .clk (clk_core),
    .d   (presetn),
    .q   (apb_reset_core_n)
  );

  slu_sync u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_sync_n)
  );

  slu_sync u_core_reset_apb_sync (
    .clk (pclk),
    .d   (rst_core_n),
    .q   (core_reset_apb_n)
  );

  // Register the core resets once, as every partition does at its edge
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_reset_sync_n;
    core_crossing_reset_n <= core_reset_sync_n && apb_reset_core_n;
  end

  // Drop the out-of-reset flag in the cycle the reset register falls, and raise it a cycle after it rises
  always_ff @(posedge clk_core) begin
    core_running <= core_reset_sync_n && core_reset_n;
  end

  // Descriptor intake and sequencer
  slu_sequencer u_sequencer (
    .clk_core          (clk_core),
    .reset_n           (core_reset_n),
    .running           (core_running),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data[101:0]),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_gather        (cmd_gather),
    .cmd_base          (cmd_base),
    .cmd_stride        (cmd_stride),
    .cmd_length        (cmd_length),
    .cmd_count         (cmd_count),
    .fill_start        (fill_start),
    .fill_length       (fill_length),
    .fill_half         (fill_half),
    .fill_count        (fill_count),
    .fill_done         (fill_done),
    .fill_idle         (fill_idle),
    .fill_swap_request (fill_swap_request),
    .fill_swap_grant   (fill_swap_grant),
    .fill_kernel_half  (fill_kernel_half),
    .status            (status),
    .reject_event      (reject_event),
    .reject_code       (reject_code),
    .stream_done       (stream_done)
  );

  logic [5:0] gather_line_offset;
  logic [7:0] gather_arlen;
  logic [2:0] gather_arsize;
  logic [1:0] gather_arburst;

  // Drive the fixed read fields here
  // Every request is one aligned 64-byte INCR beat. Tying these at the top keeps ports that carry no timing arc
  // out of the gather's timing view.
  assign m_axi_araddr[5:0] = 6'd0;
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'b110;
  assign m_axi_arburst = 2'b01;

  // Hold ARVALID low whenever ARESETn is low
  // rst_core_n is also the AXI port's ARESETn, and AXI4 wants ARVALID low during reset. The gather partition sees
  // the reset three edges later, through the synchronizer and its own reset register, so the pin itself gates the
  // port. ARVALID rises only after an edge with ARESETn high, since the gather partition's out-of-reset flag rises
  // a cycle after its reset register.
  logic gather_arvalid;
  assign m_axi_arvalid = gather_arvalid & rst_core_n;

  // Gather partition
  slu_gather u_gather (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32]),
    .m_axi_arvalid   (gather_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    ({m_axi_araddr[39:6], gather_line_offset}),
    .m_axi_arlen     (gather_arlen),
    .m_axi_arsize    (gather_arsize),
    .m_axi_arburst   (gather_arburst),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_gather      (cmd_gather),
    .cmd_base        (cmd_base),
    .cmd_stride      (cmd_stride),
    .cmd_length      (cmd_length),
    .cmd_count       (cmd_count),
    .cmd_axi_cache   (cmd_axi_cache),
    .cmd_axi_prot    (cmd_axi_prot),
    .cmd_axi_error   (cmd_axi_error),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_word_valid (beat_word_valid),
    .beat_lane       (beat_lane),
    .beat_last       (beat_last)
  );

  // Distribution bus and lane FIFOs
  slu_distribution u_distribution (
    .clk_core        (clk_core),
    .reset_n         (core_reset_n),
    .running         (core_running),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_word_valid (beat_word_valid),
    .beat_lane       (beat_lane),
    .beat_last       (beat_last),
    .dist_ready      (dist_ready),
    .dist_valid      (dist_valid),
    .dist_data       (dist_data),
    .dist_last       (dist_last)
  );

  // Lane partitions
  slu_lane u_lane0 (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .dist_valid        (dist_valid[0]),
    .dist_data         (dist_data[0]),
    .dist_last         (dist_last[0]),
    .dist_ready        (dist_ready[0]),
    .fill_start        (fill_start),
    .fill_length       (fill_length),
    .fill_half         (fill_half),
    .fill_count        (fill_count[0]),
    .fill_done         (fill_done[0]),
    .fill_idle         (fill_idle[0]),
    .fill_swap_request (fill_swap_request[0]),
    .fill_swap_grant   (fill_swap_grant[0]),
    .fill_kernel_half  (fill_kernel_half[0]),
    .krd_req_valid     (krd0_req_valid),
    .krd_req_ready     (krd0_req_ready),
    .krd_req_shape     (krd0_req_shape),
    .krd_req_record    (krd0_req_record),
    .krd_req_word      (krd0_req_word),
    .krd_rsp_valid     (krd0_rsp_valid),
    .krd_rsp_data      (krd0_rsp_data),
    .krd_swap_valid    (krd0_swap_valid),
    .krd_swap_ready    (krd0_swap_ready),
    .krd_half          (krd0_half)
  );

  slu_lane u_lane1 (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .dist_valid        (dist_valid[1]),
    .dist_data         (dist_data[1]),
    .dist_last         (dist_last[1]),
    .dist_ready        (dist_ready[1]),
    .fill_start        (fill_start),
    .fill_length       (fill_length),
    .fill_half         (fill_half),
    .fill_count        (fill_count[1]),
    .fill_done         (fill_done[1]),
    .fill_idle         (fill_idle[1]),
    .fill_swap_request (fill_swap_request[1]),
    .fill_swap_grant   (fill_swap_grant[1]),
    .fill_kernel_half  (fill_kernel_half[1]),
    .krd_req_valid     (krd1_req_valid),
    .krd_req_ready     (krd1_req_ready),
    .krd_req_shape     (krd1_req_shape),
    .krd_req_record    (krd1_req_record),
    .krd_req_word      (krd1_req_word),
    .krd_rsp_valid     (krd1_rsp_valid),
    .krd_rsp_data      (krd1_rsp_data),
    .krd_swap_valid    (krd1_swap_valid),
    .krd_swap_ready    (krd1_swap_ready),
    .krd_half          (krd1_half)
  );

  slu_lane u_lane2 (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .dist_valid        (dist_valid[2]),
    .dist_data         (dist_data[2]),
    .dist_last         (dist_last[2]),
    .dist_ready        (dist_ready[2]),
    .fill_start        (fill_start),
    .fill_length       (fill_length),
    .fill_half         (fill_half),
    .fill_count        (fill_count[2]),
    .fill_done         (fill_done[2]),
    .fill_idle         (fill_idle[2]),
    .fill_swap_request (fill_swap_request[2]),
    .fill_swap_grant   (fill_swap_grant[2]),
    .fill_kernel_half  (fill_kernel_half[2]),
    .krd_req_valid     (krd2_req_valid),
    .krd_req_ready     (krd2_req_ready),
    .krd_req_shape     (krd2_req_shape),
    .krd_req_record    (krd2_req_record),
    .krd_req_word      (krd2_req_word),
    .krd_rsp_valid     (krd2_rsp_valid),
    .krd_rsp_data      (krd2_rsp_data),
    .krd_swap_valid    (krd2_swap_valid),
    .krd_swap_ready    (krd2_swap_ready),
    .krd_half          (krd2_half)
  );

  slu_lane u_lane3 (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .dist_valid        (dist_valid[3]),
    .dist_data         (dist_data[3]),
    .dist_last         (dist_last[3]),
    .dist_ready        (dist_ready[3]),
    .fill_start        (fill_start),
    .fill_length       (fill_length),
    .fill_half         (fill_half),
    .fill_count        (fill_count[3]),
    .fill_done         (fill_done[3]),
    .fill_idle         (fill_idle[3]),
    .fill_swap_request (fill_swap_request[3]),
    .fill_swap_grant   (fill_swap_grant[3]),
    .fill_kernel_half  (fill_kernel_half[3]),
    .krd_req_valid     (krd3_req_valid),
    .krd_req_ready     (krd3_req_ready),
    .krd_req_shape     (krd3_req_shape),
    .krd_req_record    (krd3_req_record),
    .krd_req_word      (krd3_req_word),
    .krd_rsp_valid     (krd3_rsp_valid),
    .krd_rsp_data      (krd3_rsp_data),
    .krd_swap_valid    (krd3_swap_valid),
    .krd_swap_ready    (krd3_swap_ready),
    .krd_half          (krd3_half)
  );

  // APB slave and the pclk side of the crossing
  slu_apb u_apb (
    .pclk               (pclk),
    .apb_reset_n        (apb_reset_sync_n),
    .core_reset_n       (core_reset_apb_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_pready         (apb_pready),
    .apb_prdata         (apb_prdata),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_clear      (request_clear),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .config_toggle      (config_toggle),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge)
  );

  // Core registers and the core side of the crossing
  slu_core_registers u_core_registers (
    .clk_core           (clk_core),
    .reset_n            (core_reset_n),
    .crossing_reset_n   (core_crossing_reset_n),
    .request_toggle     (request_toggle),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_clear      (request_clear),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .config_toggle      (config_toggle),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .axi_cache          (cmd_axi_cache),
    .axi_prot           (cmd_axi_prot),
    .status             (status),
    .reject_event       (reject_event),
    .reject_code        (reject_code),
    .stream_done        (stream_done),
    .axi_error          (cmd_axi_error)
  );

  // Tie the top's own chains until they are stitched after placement
  assign scan_out[47:40] = 8'd0;

endmodule
