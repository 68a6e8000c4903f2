// One rx_lane with the pair clear's tail checked against the values the clear leaves.
module rx_lane_tail (
  input  logic        rx_clk,
  input  logic        core_clk,
  input  logic        rx_reset_request,
  input  logic        core_reset_request,
  input  logic [63:0] rx_data,
  input  logic        rx_ctrl,
  input  logic        scan_en,
  input  logic        hunt_next,
  input  logic        skip_next,
  input  logic        read_next,
  input  logic        status_clear_next,
  input  logic [63:0] buffer_read_data
);

  logic        initial_active;
  logic        rx_reset;
  logic        core_reset;
  logic        armed;
  logic        hunt;
  logic        skip;
  logic        read;
  logic        status_clear;
  logic [63:0] head_data;
  logic        head_ctrl;
  logic        parked;
  logic        ready;
  logic        fault;
  logic [6:0]  high_water;
  logic        overflow;
  logic        cleared_q;             // a pair clear has been seen
  logic        tail;

  lane_environment u_environment (
    .rx_clk             (rx_clk),
    .core_clk           (core_clk),
    .rx_reset_request   (rx_reset_request),
    .core_reset_request (core_reset_request),
    .hunt_next          (hunt_next),
    .skip_next          (skip_next),
    .read_next          (read_next),
    .status_clear_next  (status_clear_next),
    .buffer_read_data   (buffer_read_data),
    .initial_active     (initial_active),
    .rx_reset           (rx_reset),
    .core_reset         (core_reset),
    .armed              (armed),
    .hunt               (hunt),
    .skip               (skip),
    .read               (read),
    .status_clear       (status_clear)
  );

  rx_lane u_lane (
    .rx_clk       (rx_clk),
    .rx_reset     (rx_reset),
    .rx_data      (rx_data),
    .rx_ctrl      (rx_ctrl),
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .hunt         (hunt),
    .skip         (skip),
    .read         (read),
    .head_data    (head_data),
    .head_ctrl    (head_ctrl),
    .parked       (parked),
    .ready        (ready),
    .fault        (fault),
    .status_clear (status_clear),
    .high_water   (high_water),
    .overflow     (overflow)
  );

  always_ff @(posedge core_clk) begin
    if (u_lane.pair_clear) begin
      cleared_q <= 1'b1;
    end
  end

  always_comb begin
    if (initial_active) begin
      start_uncleared: assume (!cleared_q);
    end
  end

  // TAIL OF THE PAIR CLEAR
  // Mutant 102 also clears the read pointer group while the acknowledge is still high after the
  // request has fallen. Where the lane already holds the cleared values and neither reads nor
  // rewinds, both take the same next state.
  assign tail = !u_lane.clear_request_q && u_lane.clear_ack_core;

  always_comb begin
    if (cleared_q && tail) begin
      tail_no_read: assert (!u_lane.read_block);
      tail_no_rewind: assert (!u_lane.rewind);
      tail_pointer: assert (u_lane.read_pointer_q == 7'd0);
      tail_gray: assert (u_lane.read_gray_q == 7'd0);
      tail_next_gray: assert (u_lane.next_read_gray_q == 7'b0000001);
      tail_second_gray: assert (u_lane.second_read_gray_q == 7'b0000011);
      tail_shown_gray: assert (u_lane.shown_gray_q == 7'd0);
    end
    tail_reached: cover (cleared_q && tail && armed);
  end

endmodule
