// Write-only port 0 and read-only port 1 around the 1024 x 8 SRAM macro.
module sram_1024x8 (
  input  logic       clk,
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  // Port 0 only writes, so its read data stays open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  unused_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_data),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
