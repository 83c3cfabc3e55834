// Stream register file lane

module slu_lane #(
  parameter int STAGE_DEPTH = 31
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [1:0]   dist_valid,
  input  logic [127:0] dist_data,
  input  logic [1:0]   dist_last,
  output logic         dist_ready,
  input  logic         fill_start,
  input  logic [6:0]   fill_length,
  input  logic         fill_half,
  input  logic [10:0]  fill_count,
  output logic         fill_done,
  output logic         fill_idle,
  output logic         fill_swap_request,
  input  logic         fill_swap_grant,
  input  logic         fill_kernel_half,
  input  logic         krd_req_valid,
  output logic         krd_req_ready,
  input  logic         krd_req_shape,
  input  logic [9:0]   krd_req_record,
  input  logic [5:0]   krd_req_word,
  output logic         krd_rsp_valid,
  output logic [255:0] krd_rsp_data,
  input  logic         krd_swap_valid,
  output logic         krd_swap_ready,
  output logic         krd_half
);

  logic             reset_n;
  logic             running_q;
  logic             stream_start;
  logic             stream_half;
  logic [6:0]       stream_size;
  logic [6:0]       kernel_size;
  logic [10:0]      records_done;
  logic             input_empty;
  logic             pipeline_empty;
  logic [1:0]       place_valid;
  logic [3:0][1:0]  place_select;
  logic [1:0]       place_macro;
  logic [1:0][7:0]  place_address;
  logic [1:0][63:0] place_data;
  logic [3:0]       bank_ready;
  logic [3:0]       port_word;
  logic [3:0]       bank_empty;
  logic [3:0]       claim_valid;
  logic [3:0]       claim_macro;
  logic [3:0]       read_valid;
  logic [3:0]       read_retry;
  logic [3:0]       read_macro;
  logic [3:0][7:0]  read_address;
  logic [3:0]       retry_next;
  logic             request_valid;
  logic [1:0]       request_rotation;
  logic [3:0][63:0] macro0_data;
  logic [3:0][63:0] macro1_data;

  // Tie off the chains, which are stitched after placement
  assign scan_out = '0;

  // Register the reset once at the edge
  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // Hold every ready and valid low for the first cycle after reset
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  slu_lane_fill_control u_fill (
    .clk            (clk_core),
    .reset_n        (reset_n),
    .fill_start     (fill_start),
    .fill_length    (fill_length),
    .fill_half      (fill_half),
    .fill_count     (fill_count),
    .fill_done      (fill_done),
    .fill_idle      (fill_idle),
    .dist_valid     (dist_valid),
    .records_done   (records_done),
    .pipeline_empty (pipeline_empty),
    .kernel_half    (krd_half),
    .stream_start   (stream_start),
    .stream_half    (stream_half),
    .stream_size    (stream_size),
    .kernel_size    (kernel_size)
  );

  assign pipeline_empty = input_empty & (&bank_empty);

  slu_lane_swap u_swap (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .running           (running_q),
    .krd_swap_valid    (krd_swap_valid),
    .krd_swap_ready    (krd_swap_ready),
    .krd_half          (krd_half),
    .fill_swap_request (fill_swap_request),
    .fill_swap_grant   (fill_swap_grant),
    .fill_kernel_half  (fill_kernel_half)
  );

  slu_lane_distribution u_distribution (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .running       (running_q),
    .scan_en       (scan_en),
    .dist_valid    (dist_valid),
    .dist_data     (dist_data),
    .dist_last     (dist_last),
    .dist_ready    (dist_ready),
    .bank_ready    (bank_ready),
    .port_word     (port_word),
    .stream_start  (stream_start),
    .stream_half   (stream_half),
    .stream_size   (stream_size),
    .records_done  (records_done),
    .input_empty   (input_empty),
    .place_valid   (place_valid),
    .place_select  (place_select),
    .place_macro   (place_macro),
    .place_address (place_address),
    .place_data    (place_data)
  );

  slu_lane_request u_request (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .running          (running_q),
    .krd_req_valid    (krd_req_valid),
    .krd_req_ready    (krd_req_ready),
    .krd_req_shape    (krd_req_shape),
    .krd_req_record   (krd_req_record),
    .krd_req_word     (krd_req_word),
    .kernel_half      (krd_half),
    .kernel_size      (kernel_size),
    .claim_valid      (claim_valid),
    .claim_macro      (claim_macro),
    .read_valid       (read_valid),
    .read_retry       (read_retry),
    .read_macro       (read_macro),
    .read_address     (read_address),
    .retry_next       (retry_next),
    .request_valid    (request_valid),
    .request_rotation (request_rotation)
  );

  slu_lane_bank #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_bank0 (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .place_valid   (place_valid),
    .place_select  (place_select[0]),
    .place_macro   (place_macro),
    .place_address (place_address),
    .place_data    (place_data),
    .read_valid    (read_valid[0]),
    .read_retry    (read_retry[0]),
    .read_macro    (read_macro[0]),
    .read_address  (read_address[0]),
    .retry_next    (retry_next[0]),
    .port_word     (port_word[0]),
    .port_open     (dist_ready),
    .claim_valid   (claim_valid[0]),
    .claim_macro   (claim_macro[0]),
    .ready         (bank_ready[0]),
    .empty         (bank_empty[0]),
    .macro0_data   (macro0_data[0]),
    .macro1_data   (macro1_data[0])
  );

  slu_lane_bank #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_bank1 (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .place_valid   (place_valid),
    .place_select  (place_select[1]),
    .place_macro   (place_macro),
    .place_address (place_address),
    .place_data    (place_data),
    .read_valid    (read_valid[1]),
    .read_retry    (read_retry[1]),
    .read_macro    (read_macro[1]),
    .read_address  (read_address[1]),
    .retry_next    (retry_next[1]),
    .port_word     (port_word[1]),
    .port_open     (dist_ready),
    .claim_valid   (claim_valid[1]),
    .claim_macro   (claim_macro[1]),
    .ready         (bank_ready[1]),
    .empty         (bank_empty[1]),
    .macro0_data   (macro0_data[1]),
    .macro1_data   (macro1_data[1])
  );

  slu_lane_bank #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_bank2 (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .place_valid   (place_valid),
    .place_select  (place_select[2]),
    .place_macro   (place_macro),
    .place_address (place_address),
    .place_data    (place_data),
    .read_valid    (read_valid[2]),
    .read_retry    (read_retry[2]),
    .read_macro    (read_macro[2]),
    .read_address  (read_address[2]),
    .retry_next    (retry_next[2]),
    .port_word     (port_word[2]),
    .port_open     (dist_ready),
    .claim_valid   (claim_valid[2]),
    .claim_macro   (claim_macro[2]),
    .ready         (bank_ready[2]),
    .empty         (bank_empty[2]),
    .macro0_data   (macro0_data[2]),
    .macro1_data   (macro1_data[2])
  );

  slu_lane_bank #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_bank3 (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .place_valid   (place_valid),
    .place_select  (place_select[3]),
    .place_macro   (place_macro),
    .place_address (place_address),
    .place_data    (place_data),
    .read_valid    (read_valid[3]),
    .read_retry    (read_retry[3]),
    .read_macro    (read_macro[3]),
    .read_address  (read_address[3]),
    .retry_next    (retry_next[3]),
    .port_word     (port_word[3]),
    .port_open     (dist_ready),
    .claim_valid   (claim_valid[3]),
    .claim_macro   (claim_macro[3]),
    .ready         (bank_ready[3]),
    .empty         (bank_empty[3]),
    .macro0_data   (macro0_data[3]),
    .macro1_data   (macro1_data[3])
  );

  slu_lane_read u_read (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .running          (running_q),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_retry       (read_retry),
    .read_macro       (read_macro),
    .request_valid    (request_valid),
    .request_rotation (request_rotation),
    .macro0_data      (macro0_data),
    .macro1_data      (macro1_data),
    .krd_rsp_valid    (krd_rsp_valid),
    .krd_rsp_data     (krd_rsp_data)
  );

endmodule
