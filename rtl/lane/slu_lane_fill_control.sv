// Fill stream control

module slu_lane_fill_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        fill_start,
  input  logic [6:0]  fill_length,
  input  logic        fill_half,
  input  logic [10:0] fill_count,
  output logic        fill_done,
  output logic        fill_idle,
  input  logic [1:0]  dist_valid,
  input  logic [10:0] records_done,
  input  logic        pipeline_empty,
  input  logic        kernel_half,
  output logic        stream_start,
  output logic        stream_half,
  output logic [6:0]  stream_size,
  output logic [6:0]  kernel_size
);

  logic        start_q;
  logic [6:0]  length_q;
  logic        half_q;
  logic [10:0] count_q;
  logic [5:0]  length_less;
  logic [6:0]  length_size;
  logic [1:0][6:0] size_q;
  logic        active_q;
  logic        finished;
  logic        done_q;
  logic        idle_q;

  // Register the stream start at the edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      length_q <= 7'd1;
      half_q <= 1'b0;
      count_q <= '0;
    end else begin
      start_q <= fill_start;
      if (fill_start) begin
        length_q <= fill_length;
        half_q <= fill_half;
        count_q <= fill_count;
      end
    end
  end

  // Round the length up to a power of two, as a one-hot size
  assign length_less = 6'(length_q - 7'd1);
  assign length_size[6] = length_less[5];
  assign length_size[5] = (length_less[5:4] == 2'b01);
  assign length_size[4] = (length_less[5:3] == 3'b001);
  assign length_size[3] = (length_less[5:2] == 4'b0001);
  assign length_size[2] = (length_less[5:1] == 5'b00001);
  assign length_size[1] = (length_less == 6'b000001);
  assign length_size[0] = (length_less == 6'b000000);

  // Keep the size of each half
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      size_q <= {7'd1, 7'd1};
    end else if (start_q) begin
      size_q[half_q] <= length_size;
    end
  end

  assign stream_start = start_q;
  assign stream_half = half_q;
  assign stream_size = size_q[half_q];
  assign kernel_size = size_q[kernel_half];

  // Finish once every record has passed the cursor and the last word has left the banks
  assign finished = active_q & (records_done == count_q) & pipeline_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      done_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      if (start_q) begin
        active_q <= 1'b1;
      end else if (finished) begin
        active_q <= 1'b0;
      end
      done_q <= finished & ~start_q;
      idle_q <= pipeline_empty & ~(|dist_valid);
    end
  end

  assign fill_done = done_q;
  assign fill_idle = idle_q;

endmodule
