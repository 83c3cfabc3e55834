// Gather partition

module slu_gather (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [5:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [5:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_gather,
  input  logic [39:0]  cmd_base,
  input  logic [39:0]  cmd_stride,
  input  logic [6:0]   cmd_length,
  input  logic [12:0]  cmd_count,
  input  logic [3:0]   cmd_axi_cache,
  input  logic [2:0]   cmd_axi_prot,
  output logic         cmd_axi_error,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic [7:0]   beat_word_valid,
  output logic [15:0]  beat_lane,
  output logic [7:0]   beat_last
);

  // Tie off the scan outputs until stitching
  assign scan_out = 8'd0;

  // Register the reset at the edge
  logic reset_n;
  logic out_of_reset;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
    out_of_reset <= reset_n;
  end

  // Accept a command
  logic command_ready;
  logic accept;
  logic start;

  assign cmd_ready = command_ready && out_of_reset;
  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      start <= 1'b0;
    end else begin
      start <= accept;
    end
  end

  // Hold the command
  logic        command_clock;
  logic        command_gather;
  logic [39:3] command_base;
  logic [39:3] command_stride;
  logic [6:0]  command_length;
  logic [12:0] command_count;
  logic [3:0]  command_cache;
  logic [2:0]  command_prot;

  slu_clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (accept),
    .scan_en     (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_gather <= cmd_gather;
    command_base <= cmd_base[39:3];
    command_stride <= cmd_stride[39:3];
    command_length <= cmd_length;
    command_count <= cmd_count;
    command_cache <= cmd_axi_cache;
    command_prot <= cmd_axi_prot;
  end

  // Address generator
  logic         addrgen_idle;
  logic [4:0]   index_lines_written;
  logic         index_read;
  logic [6:0]   index_row;
  logic [63:0]  index_data;
  logic         tok_valid;
  logic         tok_ready;
  logic [39:6]  tok_line;
  logic [32:0]  tok_tag;

  slu_gather_addrgen u_addrgen (
    .clk                 (clk_core),
    .reset_n             (reset_n),
    .start               (start),
    .gather              (command_gather),
    .base                (command_base),
    .stride              (command_stride),
    .length              (command_length),
    .count               (command_count),
    .idle                (addrgen_idle),
    .index_lines_written (index_lines_written),
    .index_read          (index_read),
    .index_row           (index_row),
    .index_data          (index_data),
    .tok_valid           (tok_valid),
    .tok_ready           (tok_ready),
    .tok_line            (tok_line),
    .tok_tag             (tok_tag)
  );

  // AXI read manager and reorder buffer
  logic         rob_valid;
  logic         rob_ready;
  logic [511:0] rob_data;
  logic [32:0]  rob_tag;
  logic         rob_empty;

  slu_gather_axi u_axi (
    .clk_core      (clk_core),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_line      (tok_line),
    .tok_tag       (tok_tag),
    .cmd_axi_cache (command_cache),
    .cmd_axi_prot  (command_prot),
    .cmd_axi_error (cmd_axi_error),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .rob_valid     (rob_valid),
    .rob_ready     (rob_ready),
    .rob_data      (rob_data),
    .rob_tag       (rob_tag),
    .rob_empty     (rob_empty)
  );

  // Steer index and data lines
  logic index_valid;
  logic index_ready;
  logic data_valid;
  logic data_ready;

  assign index_valid = rob_valid && rob_tag[32];
  assign data_valid = rob_valid && !rob_tag[32];
  assign rob_ready = rob_tag[32] ? index_ready : data_ready;

  slu_gather_index u_index (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .start         (start),
    .line_valid    (index_valid),
    .line_ready    (index_ready),
    .line_data     (rob_data),
    .lines_written (index_lines_written),
    .read          (index_read),
    .read_row      (index_row),
    .read_data     (index_data)
  );

  logic beat_loaded;

  slu_gather_realign u_realign (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .slot_valid      (data_valid),
    .slot_ready      (data_ready),
    .slot_data       (rob_data),
    .slot_served     (rob_tag[31:24]),
    .slot_last       (rob_tag[23:16]),
    .slot_lane       (rob_tag[15:0]),
    .beat_valid      (beat_loaded),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_word_valid (beat_word_valid),
    .beat_lane       (beat_lane),
    .beat_last       (beat_last)
  );

  assign beat_valid = beat_loaded && out_of_reset;

  // Report idle after the last beat
  always_ff @(posedge clk_core) begin
    if (!reset_n || accept) begin
      command_ready <= 1'b0;
    end else if (!command_ready) begin
      command_ready <= !start && addrgen_idle && rob_empty && !beat_loaded;
    end
  end

  // Judge the assertions only once the reset register has read 0 for 8 edges in a row, because from a
  // random or all-ones start the stages ahead of it pass stray values first. Only the action of the first
  // assertion below writes these flags.
  bit reset_seen = 1'b0;
  int reset_low = 0;

  reset_tracked: assert property (@(posedge clk_core) 1'b1) begin
    reset_low = reset_n === 1'b0 ? reset_low + 1 : 0;
    if (reset_low >= 8) reset_seen = 1'b1;
  end

  // Check that idle leaves nothing behind
  assert property (@(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1) cmd_ready |-> !beat_loaded && !rob_valid && !tok_valid)
    else $error("command ready with data in flight");

endmodule
