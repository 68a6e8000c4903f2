// Top level of the algorithmic TCAM lookup sequencer.
module oloron_atcam #(
  parameter int TABLES = 2
) (
  input  logic           core_clk,
  input  logic           core_rst_n,

  // LOOKUP
  input  logic           lkp_valid,
  output logic           lkp_ready,
  input  logic [159:0]   lkp_key,
  input  logic [5:0]     lkp_profile,
  input  logic [15:0]    lkp_tag,

  // RESULT
  output logic           res_valid,
  input  logic           res_ready,
  output logic [15:0]    res_tag,
  output logic           res_hit,
  output logic           res_error,
  output logic [23:0]    res_result,
  output logic [15:0]    res_priority,

  // RX LANES
  input  logic [15:0]    rx_clk,
  input  logic [15:0]    rx_rst_n,
  input  logic [1023:0]  rx_data,
  input  logic [15:0]    rx_ctrl,

  // TX LANES
  input  logic           tx_clk,
  input  logic           tx_rst_n,
  output logic [127:0]   tx_data,
  output logic [1:0]     tx_ctrl,

  // RING
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic           ring_in_valid,
  input  logic [53:0]    ring_in_frame,
  output logic           ring_out_valid,
  output logic [53:0]    ring_out_frame,

  // TEST
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [31:0]    scan_in,
  output logic [31:0]    scan_out
);

  assign scan_out = '0;

endmodule
