// Gather outputs after reset

module slu_gather_xprop_tb;

  timeunit 1ns;
  timeprecision 10fs;

  localparam realtime START_TIME = 0.1ns;
  localparam realtime CLOCK_PERIOD = 0.7407ns;
  localparam int RESET_CYCLES = $rtoi($ceil(40.0ns / CLOCK_PERIOD));
  // Judge outputs from the fourth edge after the reset falls, the shortest reset
  // in cycles. The partition needs two: its reset register, then the rest.
  localparam int EFFECT_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int REPORT_EVERY = 100;

  logic         clk_core;
  logic         rst_core_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [5:0]   m_axi_rid = '0;
  logic [511:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic         cmd_gather = 1'b0;
  logic [39:0]  cmd_base = '0;
  logic [39:0]  cmd_stride = '0;
  logic [6:0]   cmd_length = '0;
  logic [12:0]  cmd_count = '0;
  logic [3:0]   cmd_axi_cache = '0;
  logic [2:0]   cmd_axi_prot = '0;
  logic         cmd_axi_error;
  logic         beat_valid;
  logic         beat_ready = 1'b1;
  logic [511:0] beat_data;
  logic [7:0]   beat_word_valid;
  logic [15:0]  beat_lane;
  logic [7:0]   beat_last;

  int cycle = 0;

  `include "xprop_check.svh"

  slu_gather u_dut (.*);

  // Start the clock low after a short unknown spell, as at power-up, so that
  // every flop sees a clean first edge
  initial begin
    #START_TIME clk_core = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Sample every control output in the middle of each cycle, and the fields of a valid address or beat
  always @(negedge clk_core) begin
    sample("cmd_ready", cycle, cmd_ready);
    sample("cmd_axi_error", cycle, cmd_axi_error);
    sample("m_axi_arvalid", cycle, m_axi_arvalid);
    sample("m_axi_rready", cycle, m_axi_rready);
    sample("beat_valid", cycle, beat_valid);
    sample_when("m_axi_arid", cycle, m_axi_arvalid, m_axi_arid);
    sample_when("m_axi_araddr", cycle, m_axi_arvalid, m_axi_araddr);
    sample_when("m_axi_arlen", cycle, m_axi_arvalid, m_axi_arlen);
    sample_when("m_axi_arsize", cycle, m_axi_arvalid, m_axi_arsize);
    sample_when("m_axi_arburst", cycle, m_axi_arvalid, m_axi_arburst);
    sample_when("m_axi_arcache", cycle, m_axi_arvalid, m_axi_arcache);
    sample_when("m_axi_arprot", cycle, m_axi_arvalid, m_axi_arprot);
    sample_when("beat_word_valid", cycle, beat_valid, beat_word_valid);
    sample_when("beat_lane", cycle, beat_valid, beat_lane);
    sample_when("beat_last", cycle, beat_valid, beat_last);
  end

  // Hold the reset for 40 ns, release it between edges, then stay idle
  initial begin
    $display("xprop: slu_gather %s: reset for %0d cycles of %0.4f ns, checks from cycle %0d",
             view, RESET_CYCLES, CLOCK_PERIOD, EFFECT_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("xprop: reset released in cycle %0d (%0t)", cycle, $realtime);
    for (int idle = 1; idle <= IDLE_CYCLES; idle++) begin
      @(posedge clk_core);
      if (idle % REPORT_EVERY == 0)
        $display("xprop: %0d idle cycles", idle);
    end
    @(negedge clk_core);
    #1ps;
    summarize("slu_gather");
    $finish;
  end

endmodule
