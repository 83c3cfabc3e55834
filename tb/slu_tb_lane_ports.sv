// Checks of fill_done and fill_idle at every lane's ports
//
// Specification, sections Lane ports and Lane fill and word placement: a word that is on dist_* in cycle p is in
// the port register in p+1, in the placement register in p+2, in its bank's input register in p+3 and in the
// staging head, which writes its macro, in p+4 at the earliest. The fill pipeline is therefore not empty in any
// cycle from p+1 through p+4. fill_idle is registered and is high only when, in the cycle before, no word was on
// dist_* and the pipeline was empty; fill_done is a registered pulse one cycle after the cursor has passed every
// record and the pipeline is empty. Neither output may be high in any cycle from p+1 through p+5, so each must
// come 6 cycles or more after the last word on dist_*.
//
// The sign-off bench does not reach inside the unit, so this file is not one of its files. The project's own
// bench runs give it to the simulator after the bench's files, and fail a run whose log does not show it bound in
// all four lanes.

module slu_tb_lane_ports (
  input logic       clk,
  input logic       reset_n,
  input logic [1:0] dist_valid,
  input logic       fill_done,
  input logic       fill_idle
);

  // Fewest cycles from the last word on dist_* to fill_done or fill_idle
  localparam int GAP = 6;

  longint cycle = 0;
  longint last_word = -1000;
  int reset_low = 0;
  bit reset_seen = 1'b0;

  initial $display("lane ports: checks bound in %m");

  // Judge the values of the cycle that ends at each edge
  // A core reset empties the pipeline, so the words before it set no bound. The checks wait for a reset that has
  // held for 8 edges, as the lane assertions do.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n !== 1'b1) begin
      reset_low <= reset_low + 1;
      if (reset_low >= 8)
        reset_seen <= 1'b1;
      last_word <= -1000;
    end else begin
      reset_low <= 0;
      if (reset_seen) begin
        if (fill_done === 1'b1) begin
          if (cycle - last_word < GAP)
            slu_tb_pkg::fail($sformatf("%m: fill_done %0d cycles after a word on dist_*, at least %0d expected",
                                       cycle - last_word, GAP));
        end
        if (fill_idle === 1'b1) begin
          if (cycle - last_word < GAP)
            slu_tb_pkg::fail($sformatf("%m: fill_idle %0d cycles after a word on dist_*, at least %0d expected",
                                       cycle - last_word, GAP));
        end
      end
      if (dist_valid !== 2'b00)
        last_word <= cycle;
    end
  end

endmodule

bind slu_lane slu_tb_lane_ports u_lane_ports (
  .clk        (clk_core),
  .reset_n    (rst_core_n),
  .dist_valid (dist_valid),
  .fill_done  (fill_done),
  .fill_idle  (fill_idle)
);
