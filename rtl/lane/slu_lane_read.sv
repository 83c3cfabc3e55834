// Read registers, retry bypass and word rotation

module slu_lane_read (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             running,
  input  logic             scan_en,
  input  logic [3:0]       read_valid,
  input  logic [3:0]       read_retry,
  input  logic [3:0]       read_macro,
  input  logic             request_valid,
  input  logic [1:0]       request_rotation,
  input  logic [3:0][63:0] macro0_data,
  input  logic [3:0][63:0] macro1_data,
  output logic             krd_rsp_valid,
  output logic [255:0]     krd_rsp_data
);

  logic [3:0]       issued_q;
  logic [3:0]       retried_q;
  logic [3:0]       issued_macro_q;
  logic [3:0][63:0] source;
  logic [1:0]       valid_q;
  logic [1:0][1:0]  rotation_q;
  logic [255:0]     rotated;
  logic             response_valid_q;
  logic [255:0]     response_data_q;
  logic             response_clock;

  // Track the read each bank issued in the previous cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_q <= '0;
      retried_q <= '0;
    end else begin
      issued_q <= read_valid;
      retried_q <= read_retry;
    end
  end

  always_ff @(posedge clk) begin
    issued_macro_q <= read_macro;
  end

  // Load the read register from the macro read in the grant cycle, and bypass it after a retry
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        capture;
    logic        hold_clock;
    logic [63:0] macro_word;
    logic [63:0] hold_q;

    assign macro_word = issued_macro_q[bank] ? macro1_data[bank] : macro0_data[bank];
    assign capture = issued_q[bank] & ~retried_q[bank];

    slu_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (capture),
      .scan_en     (scan_en),
      .gated_clock (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_q <= macro_word;
    end

    assign source[bank] = (issued_q[bank] & retried_q[bank]) ? macro_word : hold_q;
  end

  // Delay the response to the cycle after the retry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    rotation_q <= {rotation_q[0], request_rotation};
  end

  // Rotate the bank words into record order
  for (genvar position = 0; position < 4; position++) begin : g_position
    assign rotated[64 * position +: 64] = source[2'(position) + rotation_q[1]];
  end

  // Register the response at the edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= running & valid_q[1];
    end
  end

  slu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .scan_en     (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data_q <= rotated;
  end

  assign krd_rsp_valid = response_valid_q;
  assign krd_rsp_data = response_data_q;

endmodule
