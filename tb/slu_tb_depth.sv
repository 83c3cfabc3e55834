// Staging depth of every lane for a bench run

module slu_tb_depth;

  // Set every lane's depth from the command line, because the bench itself keeps the design's defaults
  defparam slu_tb.dut.u_lane0.STAGE_DEPTH = `SLU_STAGE_DEPTH;
  defparam slu_tb.dut.u_lane1.STAGE_DEPTH = `SLU_STAGE_DEPTH;
  defparam slu_tb.dut.u_lane2.STAGE_DEPTH = `SLU_STAGE_DEPTH;
  defparam slu_tb.dut.u_lane3.STAGE_DEPTH = `SLU_STAGE_DEPTH;

endmodule
