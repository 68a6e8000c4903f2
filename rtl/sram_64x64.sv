// Two-clock 64-word by 64-bit register file for a lane's elastic buffer.
module sram_64x64 (
  input  logic        write_clk,
  input  logic        write_reset,    // checks only
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_reset,     // checks only
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

  // PORT USE
  // Enables are unknown only until the reset synchronizers have filled, and never again after. The
  // checks are off while the port's domain reset is unknown or asserted.
  write_known: assert property (@(posedge write_clk) disable iff (write_reset !== 1'b0)
    !$isunknown($past(write)) |-> !$isunknown(write));
  write_addr_known: assert property (@(posedge write_clk) disable iff (write_reset !== 1'b0)
    write |-> !$isunknown(write_addr));
  read_known: assert property (@(posedge read_clk) disable iff (read_reset !== 1'b0)
    !$isunknown($past(read)) |-> !$isunknown(read));
  read_addr_known: assert property (@(posedge read_clk) disable iff (read_reset !== 1'b0)
    read |-> !$isunknown(read_addr));

endmodule
