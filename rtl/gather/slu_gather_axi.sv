// Gather AXI read manager

module slu_gather_axi (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [39:6]  tok_line,
  input  logic [32:0]  tok_tag,

  input  logic [3:0]   cmd_axi_cache,
  input  logic [2:0]   cmd_axi_prot,
  output logic         cmd_axi_error,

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

  output logic         rob_valid,
  input  logic         rob_ready,
  output logic [511:0] rob_data,
  output logic [32:0]  rob_tag,
  output logic         rob_empty
);

  logic out_of_reset;

  logic accept;
  logic slot_available;
  logic [5:0] allocate_id;

  logic address_valid;
  logic address_fire;
  logic address_load;
  logic address_clock;
  logic [39:6] address_line;
  logic [5:0] address_id;
  logic [3:0] address_cache;
  logic [2:0] address_prot;

  logic skid_valid;
  logic skid_clock;
  logic [39:6] skid_line;
  logic [5:0] skid_id;

  logic beat_valid;
  logic beat_clock;
  logic [5:0] beat_id;
  logic [511:0] beat_data;
  logic beat_error;
  logic [63:0] toggle;
  logic [6:0] write_slot;

  // Hold every handshake low in reset and in the cycle after it
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      out_of_reset <= 1'b0;
    else
      out_of_reset <= 1'b1;
  end

  // Take a token when a slot is free and the skid register is empty
  assign tok_ready = out_of_reset & slot_available & ~skid_valid;
  assign accept = tok_valid & tok_ready;

  // Send AR from the output register, with the skid register behind it
  // so that m_axi_arready never reaches tok_ready
  assign address_fire = m_axi_arvalid & m_axi_arready;
  assign address_load = ~address_valid | address_fire;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (address_load) begin
      address_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Load the AR and skid registers through clock gates, so that m_axi_arready reaches only two flags and two
  // gate enables. As enables of 85 registers it had a buffer tree inside the partition, whose long and short
  // paths left the top no window between setup and hold.
  slu_clock_gate u_address_gate (
    .clk         (clk_core),
    .enable      (address_load & (skid_valid | accept)),
    .scan_en     (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_line <= skid_valid ? skid_line : tok_line;
    address_id <= skid_valid ? skid_id : allocate_id;
    address_cache <= cmd_axi_cache;
    address_prot <= cmd_axi_prot;
  end

  slu_clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (~address_load & accept),
    .scan_en     (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_line <= tok_line;
    skid_id <= allocate_id;
  end

  assign m_axi_arvalid = address_valid & out_of_reset;
  assign m_axi_arid = address_id;
  assign m_axi_araddr = {address_line, 6'd0};
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'b110;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = address_cache;
  assign m_axi_arprot = address_prot;

  // Register the R beat at the port; the partition always has room for it
  assign m_axi_rready = out_of_reset;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= m_axi_rvalid & m_axi_rready;
  end

  slu_clock_gate u_beat_gate (
    .clk         (clk_core),
    .enable      (m_axi_rvalid),
    .scan_en     (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_id <= m_axi_rid;
    beat_data <= m_axi_rdata;
    beat_error <= m_axi_rresp != 2'b00;
  end

  // Pick slot k or k+64 for ID k by its toggle
  assign write_slot = {toggle[beat_id], beat_id};

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      toggle <= '0;
    else if (beat_valid)
      toggle[beat_id] <= ~toggle[beat_id];
  end

  // Pulse once for every beat with an error response
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      cmd_axi_error <= 1'b0;
    else
      cmd_axi_error <= beat_valid & beat_error;
  end

  slu_gather_rob u_rob (
    .clk_core       (clk_core),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .allocate       (accept),
    .allocate_tag   (tok_tag),
    .allocate_id    (allocate_id),
    .slot_available (slot_available),
    .write_valid    (beat_valid),
    .write_slot     (write_slot),
    .write_data     (beat_data),
    .rob_valid      (rob_valid),
    .rob_ready      (rob_ready),
    .rob_data       (rob_data),
    .rob_tag        (rob_tag),
    .rob_empty      (rob_empty)
  );

  // Judge the assertions only once the reset register has read 0 for 8 edges in a row, because from a
  // random or all-ones start the stages ahead of it pass stray values first. Only the action of the first
  // assertion below writes these flags.
  bit reset_seen = 1'b0;
  int reset_low = 0;

  reset_tracked: assert property (@(posedge clk_core) 1'b1) begin
    reset_low = reset_n === 1'b0 ? reset_low + 1 : 0;
    if (reset_low >= 8) reset_seen = 1'b1;
  end

  // Check the AR handshake
  property address_held_until_ready;
    @(posedge clk_core) disable iff (!reset_seen || reset_n !== 1'b1)
      m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(m_axi_araddr) && $stable(m_axi_arid)
        && $stable(m_axi_arcache) && $stable(m_axi_arprot);
  endproperty
  assert property (address_held_until_ready)
    else $error("AR changed before it was accepted");

endmodule
