// Index buffer control

module slu_gather_index (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         start,

  // Index lines from the reorder buffer
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [511:0] line_data,
  output logic [4:0]   lines_written,

  // Reads from the address generator
  input  logic         read,
  input  logic [6:0]   read_row,
  output logic [63:0]  read_data
);

  logic [2:0]  word;
  logic [4:0]  line_count;
  logic        write;
  logic [6:0]  write_row;
  logic [63:0] write_data;

  // Take one word a cycle
  // The reorder buffer holds the line while it waits, so one word is copied each cycle and the line is accepted
  // with its last word.
  assign line_ready = word == 3'd7;

  // Count words and lines
  // lines_written trails line_count by the cycle in which the last row reaches the macro.
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      word <= 3'd0;
      line_count <= 5'd0;
      lines_written <= 5'd0;
      write <= 1'b0;
    end else begin
      word <= word + 3'(line_valid);
      line_count <= line_count + 5'(line_valid && line_ready);
      lines_written <= line_count;
      write <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= {line_count[3:0], word};
    write_data <= line_data[64*word +: 64];
  end

  // Share the macro port
  logic       enable;
  logic [6:0] address;

  assign enable = write || read;
  assign address = write ? write_row : read_row;

  slu_sram_1p_128x64 u_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (enable),
    .write_enable (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Judge the assertions only once the reset register has read 0 for 8 edges in a row, because from a
  // random or all-ones start the stages ahead of it pass stray values first. Only the action of the first
  // assertion below writes these flags.
  bit reset_seen = 1'b0;
  int reset_low = 0;

  reset_tracked: assert property (@(posedge clk) 1'b1) begin
    reset_low = reset_n === 1'b0 ? reset_low + 1 : 0;
    if (reset_low >= 8) reset_seen = 1'b1;
  end

  // Check the line hold and the port
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) line_valid && !line_ready |=> line_valid && $stable(line_data))
    else $error("index line changed before its last word was taken");

  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) !(write && read))
    else $error("index read in the cycle of a write");

endmodule
