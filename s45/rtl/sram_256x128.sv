// Single-port 256-word by 128-bit SRAM from two of the kit's 256x64 macros.
module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x64 u_low (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  fakeram_256x64 u_high (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
