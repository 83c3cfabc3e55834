// Top outputs after reset

module slu_xprop_tb;

  timeunit 1ns;
  timeprecision 10fs;

  localparam realtime START_TIME = 0.1ns;
  localparam realtime CORE_PERIOD = 0.7407ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam realtime RESET_TIME = 40ns;
  // Judge outputs from the fourth edge of each clock after the resets fall, the
  // shortest reset in cycles. The core needs all four: two synchronizer stages,
  // the partitions' reset registers, then the rest.
  localparam int EFFECT_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int REPORT_EVERY = 100;

  logic         clk_core;
  logic         rst_core_n = 1'b0;
  logic         pclk;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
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
  logic         krd0_req_valid = 1'b0;
  logic         krd0_req_ready;
  logic         krd0_req_shape = 1'b0;
  logic [9:0]   krd0_req_record = '0;
  logic [5:0]   krd0_req_word = '0;
  logic         krd0_rsp_valid;
  logic [255:0] krd0_rsp_data;
  logic         krd0_swap_valid = 1'b0;
  logic         krd0_swap_ready;
  logic         krd0_half;
  logic         krd1_req_valid = 1'b0;
  logic         krd1_req_ready;
  logic         krd1_req_shape = 1'b0;
  logic [9:0]   krd1_req_record = '0;
  logic [5:0]   krd1_req_word = '0;
  logic         krd1_rsp_valid;
  logic [255:0] krd1_rsp_data;
  logic         krd1_swap_valid = 1'b0;
  logic         krd1_swap_ready;
  logic         krd1_half;
  logic         krd2_req_valid = 1'b0;
  logic         krd2_req_ready;
  logic         krd2_req_shape = 1'b0;
  logic [9:0]   krd2_req_record = '0;
  logic [5:0]   krd2_req_word = '0;
  logic         krd2_rsp_valid;
  logic [255:0] krd2_rsp_data;
  logic         krd2_swap_valid = 1'b0;
  logic         krd2_swap_ready;
  logic         krd2_half;
  logic         krd3_req_valid = 1'b0;
  logic         krd3_req_ready;
  logic         krd3_req_shape = 1'b0;
  logic [9:0]   krd3_req_record = '0;
  logic [5:0]   krd3_req_word = '0;
  logic         krd3_rsp_valid;
  logic [255:0] krd3_rsp_data;
  logic         krd3_swap_valid = 1'b0;
  logic         krd3_swap_ready;
  logic         krd3_half;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic         apb_pslverr;

  int core_cycle = 0;
  int apb_cycle = 0;

  `include "xprop_check.svh"

  slu u_dut (.*);

  // Start the clocks low after a short unknown spell, as at power-up, so that
  // every flop sees a clean first edge
  initial begin
    #START_TIME clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #START_TIME pclk = 1'b0;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge pclk)
    apb_cycle <= apb_cycle + 1;

  // Check the core outputs in the middle of each core cycle
  always @(negedge clk_core) begin
    sample("desc_ready", core_cycle, desc_ready);
    sample("m_axi_arvalid", core_cycle, m_axi_arvalid);
    sample("m_axi_rready", core_cycle, m_axi_rready);
    sample_when("m_axi_arid", core_cycle, m_axi_arvalid, m_axi_arid);
    sample_when("m_axi_araddr", core_cycle, m_axi_arvalid, m_axi_araddr);
    sample_when("m_axi_arlen", core_cycle, m_axi_arvalid, m_axi_arlen);
    sample_when("m_axi_arsize", core_cycle, m_axi_arvalid, m_axi_arsize);
    sample_when("m_axi_arburst", core_cycle, m_axi_arvalid, m_axi_arburst);
    sample_when("m_axi_arcache", core_cycle, m_axi_arvalid, m_axi_arcache);
    sample_when("m_axi_arprot", core_cycle, m_axi_arvalid, m_axi_arprot);
    sample("krd0_req_ready", core_cycle, krd0_req_ready);
    sample("krd0_rsp_valid", core_cycle, krd0_rsp_valid);
    sample("krd0_swap_ready", core_cycle, krd0_swap_ready);
    sample("krd0_half", core_cycle, krd0_half);
    sample("krd1_req_ready", core_cycle, krd1_req_ready);
    sample("krd1_rsp_valid", core_cycle, krd1_rsp_valid);
    sample("krd1_swap_ready", core_cycle, krd1_swap_ready);
    sample("krd1_half", core_cycle, krd1_half);
    sample("krd2_req_ready", core_cycle, krd2_req_ready);
    sample("krd2_rsp_valid", core_cycle, krd2_rsp_valid);
    sample("krd2_swap_ready", core_cycle, krd2_swap_ready);
    sample("krd2_half", core_cycle, krd2_half);
    sample("krd3_req_ready", core_cycle, krd3_req_ready);
    sample("krd3_rsp_valid", core_cycle, krd3_rsp_valid);
    sample("krd3_swap_ready", core_cycle, krd3_swap_ready);
    sample("krd3_half", core_cycle, krd3_half);
  end

`ifdef XPROP_REGISTERS
  // Judge the registers that the late change adds in each lane from the fourth
  // core edge, the first on which the lane's reset acts: two synchronizer
  // stages, the lane's reset register, then the registers.
  localparam int REGISTER_CYCLES = 4;

  // Judge a field (behind_macro_q) during reset, and after it only while its
  // valid is high, since it takes idle data while its valid is low.
  function automatic void sample_register(string name, logic [63:0] value, logic valid = 1'b1);
    register_names[name] = 1'b1;
    if (rst_core_n !== 1'b1 || valid === 1'b1)
      sample(name, core_cycle, value, REGISTER_CYCLES);
    else
      declare(name);
  endfunction

  always @(negedge clk_core) begin
    `include "xprop_registers.svh"
  end
`endif

  // Check the APB outputs in the middle of each APB cycle
  always @(negedge pclk) begin
    sample("apb_pready", apb_cycle, apb_pready);
    sample("apb_pslverr", apb_cycle, apb_pslverr);
  end

  // Hold both resets for 40 ns, four cycles of each clock, then stay idle for IDLE_CYCLES APB cycles
  initial begin
    $display("xprop: slu %s: both resets for %0.1f ns, checks from cycle %0d of each clock",
             view, RESET_TIME, EFFECT_CYCLES);
    #RESET_TIME;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    $display("xprop: resets released in core cycle %0d and APB cycle %0d (%0t)", core_cycle, apb_cycle, $realtime);
    for (int idle = 1; idle <= IDLE_CYCLES; idle++) begin
      @(posedge pclk);
      if (idle % REPORT_EVERY == 0)
        $display("xprop: %0d idle APB cycles, %0d core cycles", idle, core_cycle);
    end
    @(negedge clk_core);
    #1ps;
    summarize("slu");
    $finish;
  end

endmodule
