// Kernel half swap

module slu_lane_swap (
  input  logic clk,
  input  logic reset_n,
  input  logic running,
  input  logic krd_swap_valid,
  output logic krd_swap_ready,
  output logic krd_half,
  output logic fill_swap_request,
  input  logic fill_swap_grant,
  input  logic fill_kernel_half
);

  logic request_q;
  logic grant_q;
  logic new_half_q;
  logic half_q;
  logic ready_q;

  // Forward the kernel's request, and drop it from the grant until the handshake ends
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= running & krd_swap_valid & ~fill_swap_grant & ~grant_q & ~ready_q;
    end
  end

  // Register the grant and its half
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q <= 1'b0;
      new_half_q <= 1'b0;
    end else begin
      grant_q <= fill_swap_grant;
      if (fill_swap_grant) begin
        new_half_q <= fill_kernel_half;
      end
    end
  end

  // Apply the half and pulse ready in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (grant_q) begin
        half_q <= new_half_q;
      end
      ready_q <= running & grant_q;
    end
  end

  assign fill_swap_request = request_q;
  assign krd_swap_ready = ready_q;
  assign krd_half = half_q;

endmodule
