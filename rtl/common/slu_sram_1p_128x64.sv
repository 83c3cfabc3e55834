// Single-port 128x64 memory

module slu_sram_1p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Hold the macro idle in scan shift
  logic macro_enable;
  assign macro_enable = enable & ~scan_en;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
