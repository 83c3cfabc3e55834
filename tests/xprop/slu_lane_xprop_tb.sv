// Lane outputs after reset

module slu_lane_xprop_tb;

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
  logic [1:0]   dist_valid = '0;
  logic [127:0] dist_data = '0;
  logic [1:0]   dist_last = '0;
  logic         dist_ready;
  logic         fill_start = 1'b0;
  logic [6:0]   fill_length = '0;
  logic         fill_half = 1'b0;
  logic [10:0]  fill_count = '0;
  logic         fill_done;
  logic         fill_idle;
  logic         fill_swap_request;
  logic         fill_swap_grant = 1'b0;
  logic         fill_kernel_half = 1'b0;
  logic         krd_req_valid = 1'b0;
  logic         krd_req_ready;
  logic         krd_req_shape = 1'b0;
  logic [9:0]   krd_req_record = '0;
  logic [5:0]   krd_req_word = '0;
  logic         krd_rsp_valid;
  logic [255:0] krd_rsp_data;
  logic         krd_swap_valid = 1'b0;
  logic         krd_swap_ready;
  logic         krd_half;

  int cycle = 0;

  `include "xprop_check.svh"

  slu_lane u_dut (.*);

  // Start the clock low after a short unknown spell, as at power-up, so that
  // every flop sees a clean first edge
  initial begin
    #START_TIME clk_core = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Sample every control output in the middle of each cycle
  always @(negedge clk_core) begin
    sample("dist_ready", cycle, dist_ready);
    sample("fill_done", cycle, fill_done);
    sample("fill_idle", cycle, fill_idle);
    sample("fill_swap_request", cycle, fill_swap_request);
    sample("krd_req_ready", cycle, krd_req_ready);
    sample("krd_rsp_valid", cycle, krd_rsp_valid);
    sample("krd_swap_ready", cycle, krd_swap_ready);
    sample("krd_half", cycle, krd_half);
  end

`ifdef XPROP_REGISTERS
  // Judge the registers that the late change adds from the second edge, the
  // first on which their reset acts. An idle register without a reset would
  // still be known an edge later, once its inputs have left reset.
  localparam int REGISTER_CYCLES = 2;

  // Judge a field (behind_macro_q) during reset, and after it only while its
  // valid is high, since it takes idle data while its valid is low.
  function automatic void sample_register(string name, logic [63:0] value, logic valid = 1'b1);
    register_names[name] = 1'b1;
    if (rst_core_n !== 1'b1 || valid === 1'b1)
      sample(name, cycle, value, REGISTER_CYCLES);
    else
      declare(name);
  endfunction

  always @(negedge clk_core) begin
    `include "xprop_registers.svh"
  end
`endif

  // Hold the reset for 40 ns, release it between edges, then stay idle
  initial begin
    $display("xprop: slu_lane %s: reset for %0d cycles of %0.4f ns, checks from cycle %0d",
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
    summarize("slu_lane");
    $finish;
  end

endmodule
