// Buffer macro and kit clock gate as the lane copies see them in the miter.
module sram_64x64 (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // Both copies read one free word, which the miter makes sound by proving their pins equal.
  assign read_data = u_environment.buffer_read_data;

endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
