// One rx_lane beside the overflow path of mutant 1, driven from the lane's own signals.
module rx_lane_event_miter (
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
  logic        mutant_toggle_q;
  logic        mutant_toggle_stage1_q;
  logic        mutant_toggle_core_q;
  logic        mutant_toggle_seen_q;
  logic        mutant_toggle_sampled_q;
  logic        mutant_event;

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

  // MUTANT OVERFLOW PATH
  // The mutant differs from the lane only in these four flops. The rest of the mutant reads them
  // through overflow_event alone, so while the two events agree the rest of the mutant equals the
  // lane, and these flops can be driven from the lane's own full and clear_request_rx.
  always_ff @(posedge rx_clk) begin
    if (u_lane.clear_request_rx) begin
      mutant_toggle_q <= 1'b0;
    end
    else if (u_lane.full) begin
      mutant_toggle_q <= ~mutant_toggle_q;
    end
  end

  always_ff @(posedge core_clk) begin
`ifdef UNCERTAIN_SYNC
    mutant_toggle_stage1_q <= u_lane.u_overflow_sync.late ? mutant_toggle_sampled_q : mutant_toggle_q;
`else
    mutant_toggle_stage1_q <= mutant_toggle_q;
`endif
    mutant_toggle_sampled_q <= mutant_toggle_q;
    mutant_toggle_core_q <= mutant_toggle_stage1_q;
    mutant_toggle_seen_q <= mutant_toggle_core_q;
  end

`ifdef OBSERVABLE
  assign mutant_event = mutant_toggle_core_q ^ mutant_toggle_seen_q;
`else
  assign mutant_event = u_lane.running && (mutant_toggle_core_q ^ mutant_toggle_seen_q);
`endif

  always_comb begin
    if (initial_active) begin
      start_overflow_path: assume (mutant_toggle_q == u_lane.overflow_toggle_q
        && mutant_toggle_stage1_q == u_lane.u_overflow_sync.stage1_q
        && mutant_toggle_core_q == u_lane.u_overflow_sync.stage2_q
        && mutant_toggle_seen_q == u_lane.overflow_toggle_seen_q
`ifdef UNCERTAIN_SYNC
        && mutant_toggle_sampled_q == u_lane.u_overflow_sync.sampled_q
`endif
        );
    end
  end

`ifdef AFTER_RUN
  // Compared only once the lane has run after the power-up resets.
  logic lane_ran_q;

  always_ff @(posedge core_clk) begin
    if (armed && u_lane.running) begin
      lane_ran_q <= 1'b1;
    end
  end

  always_comb begin
    if (initial_active) begin
      start_not_ran: assume (!lane_ran_q);
    end
  end
`endif

  // Checked from the start, since a difference before the power-up resets end would leave the two
  // copies apart.
  always_comb begin
`ifdef TOGGLE_EQUAL
    overflow_toggle_equal: assert (mutant_toggle_q == u_lane.overflow_toggle_q);
`elsif AFTER_RUN
    if (lane_ran_q) begin
      overflow_event_equal: assert (mutant_event == u_lane.overflow_event);
    end
`else
    overflow_event_equal: assert (mutant_event == u_lane.overflow_event);
`endif
  end

endmodule
