// Two-port 128x64 register file

module slu_sram_2p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic macro_read_enable;
  logic macro_write_enable;

  // Hold both ports idle in scan shift
  assign macro_read_enable = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (macro_read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (macro_write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule
