// TX lane framing: markers, idles and request beats on both lanes.
module tx_lane #(
  parameter int TABLES = 2
) (
  input  logic                 tx_clk,
  input  logic                 tx_reset,

  // TX BUFFER
  input  logic                 entry_valid,
  input  logic [TABLES*64-1:0] entry_data,
  output logic                 entry_take,

  // LANES
  output logic [127:0]         tx_data,
  output logic [1:0]           tx_ctrl
);

  localparam int          MARKER_SPACING = 2050;
  localparam logic [63:0] IDLE_BLOCK     = {8'h49, 56'd0};

  function automatic logic [63:0] marker_block(input logic lane, input logic [15:0] index);
    return {8'h4D, 7'd0, lane, index, 32'd0};
  endfunction

  logic [11:0]  block_q;           // block position, marker at 0
  logic [15:0]  marker_index_q;
  logic [127:0] data_q;
  logic [1:0]   ctrl_q;
  logic         marker;

  assign marker = (block_q == 12'd0);

  // REQUEST BEAT
  // An entry's requests fill lane 0 then lane 1. Three requests take two beats, and the entry is taken on
  // the second.
  logic [127:0] beat;

  if (TABLES == 1) begin : g_one
    assign beat       = {64'd0, entry_data};
    assign entry_take = ~tx_reset & ~marker & entry_valid;
  end
  else if (TABLES == 2) begin : g_two
    assign beat       = entry_data;
    assign entry_take = ~tx_reset & ~marker & entry_valid;
  end
  else begin : g_three
    logic second_beat;

    assign beat       = second_beat ? {64'd0, entry_data[191:128]} : entry_data[127:0];
    assign entry_take = ~tx_reset & ~marker & entry_valid & second_beat;

    // An entry can vanish between its beats only when the buffer is cleared, which restarts the pair.
    always_ff @(posedge tx_clk) begin
      if (tx_reset | ~entry_valid) begin
        second_beat <= 1'b0;
      end
      else if (~marker) begin
        second_beat <= ~second_beat;
      end
    end
  end

  // FRAMING
  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      block_q        <= 12'd0;
      marker_index_q <= 16'd0;
      ctrl_q         <= 2'b11;
      data_q         <= {IDLE_BLOCK, IDLE_BLOCK};
    end
    else begin
      block_q <= (block_q == 12'(MARKER_SPACING - 1)) ? 12'd0 : block_q + 12'd1;
      if (marker) begin
        marker_index_q <= marker_index_q + 16'd1;
        ctrl_q         <= 2'b11;
        data_q         <= {marker_block(1'b1, marker_index_q), marker_block(1'b0, marker_index_q)};
      end
      else if (entry_valid) begin
        ctrl_q <= 2'b00;
        data_q <= beat;
      end
      else begin
        ctrl_q <= 2'b11;
        data_q <= {IDLE_BLOCK, IDLE_BLOCK};
      end
    end
  end

  assign tx_data = data_q;
  assign tx_ctrl = ctrl_q;

  // CHECKS
  assert property (@(posedge tx_clk) disable iff (tx_reset !== 1'b0) entry_take |-> entry_valid);
  assert property (@(posedge tx_clk) disable iff (tx_reset !== 1'b0) tx_ctrl == 2'b00 || tx_ctrl == 2'b11);

endmodule
