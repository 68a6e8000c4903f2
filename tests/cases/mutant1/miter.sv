// Miter of rx_lane against a changed copy, with shared inputs and a shared buffer read word.
module rx_lane_miter (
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

  logic [63:0] orig_head_data;
  logic        orig_head_ctrl;
  logic        orig_parked;
  logic        orig_ready;
  logic        orig_fault;
  logic [6:0]  orig_high_water;
  logic        orig_overflow;
  logic [63:0] mutant_head_data;
  logic        mutant_head_ctrl;
  logic        mutant_parked;
  logic        mutant_ready;
  logic        mutant_fault;
  logic [6:0]  mutant_high_water;
  logic        mutant_overflow;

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

  // COPIES
  rx_lane u_orig (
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
    .head_data    (orig_head_data),
    .head_ctrl    (orig_head_ctrl),
    .parked       (orig_parked),
    .ready        (orig_ready),
    .fault        (orig_fault),
    .status_clear (status_clear),
    .high_water   (orig_high_water),
    .overflow     (orig_overflow)
  );

  rx_lane_mutant u_mutant (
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
    .head_data    (mutant_head_data),
    .head_ctrl    (mutant_head_ctrl),
    .parked       (mutant_parked),
    .ready        (mutant_ready),
    .fault        (mutant_fault),
    .status_clear (status_clear),
    .high_water   (mutant_high_water),
    .overflow     (mutant_overflow)
  );

  // EQUAL STATE
  // Outside the overflow path the mutant reads its toggle only through overflow_event.
  logic same_state;
  logic same_overflow_path;

  assign same_state = u_orig.block_data_q == u_mutant.block_data_q
    && u_orig.block_ctrl_q == u_mutant.block_ctrl_q
    && u_orig.clear_ack_q == u_mutant.clear_ack_q
    && u_orig.write_pointer_q == u_mutant.write_pointer_q
    && u_orig.write_gray_q == u_mutant.write_gray_q
    && u_orig.ctrl_column_q == u_mutant.ctrl_column_q
    && u_orig.u_read_gray_sync.stage1_q == u_mutant.u_read_gray_sync.stage1_q
    && u_orig.u_read_gray_sync.stage2_q == u_mutant.u_read_gray_sync.stage2_q
    && u_orig.u_clear_request_sync.stage1_q == u_mutant.u_clear_request_sync.stage1_q
    && u_orig.u_clear_request_sync.stage2_q == u_mutant.u_clear_request_sync.stage2_q
    && u_orig.clear_request_q == u_mutant.clear_request_q
    && u_orig.read_pointer_q == u_mutant.read_pointer_q
    && u_orig.read_gray_q == u_mutant.read_gray_q
    && u_orig.next_read_gray_q == u_mutant.next_read_gray_q
    && u_orig.second_read_gray_q == u_mutant.second_read_gray_q
    && u_orig.shown_gray_q == u_mutant.shown_gray_q
    && u_orig.available_q == u_mutant.available_q
    && u_orig.ready_q == u_mutant.ready_q
    && u_orig.buffer_valid_q == u_mutant.buffer_valid_q
    && u_orig.buffer_ctrl_q == u_mutant.buffer_ctrl_q
    && u_orig.parked_q == u_mutant.parked_q
    && u_orig.head_data_q == u_mutant.head_data_q
    && u_orig.head_ctrl_q == u_mutant.head_ctrl_q
    && u_orig.fault_q == u_mutant.fault_q
    && u_orig.write_pointer_core_q == u_mutant.write_pointer_core_q
    && u_orig.occupancy_q == u_mutant.occupancy_q
    && u_orig.high_water_q == u_mutant.high_water_q
    && u_orig.overflow_q == u_mutant.overflow_q
    && u_orig.u_head_gate.u_icg.enable_latched == u_mutant.u_head_gate.u_icg.enable_latched
    && u_orig.u_write_gray_sync.stage1_q == u_mutant.u_write_gray_sync.stage1_q
    && u_orig.u_write_gray_sync.stage2_q == u_mutant.u_write_gray_sync.stage2_q
    && u_orig.u_rx_reset_sync.stage1_q == u_mutant.u_rx_reset_sync.stage1_q
    && u_orig.u_rx_reset_sync.stage2_q == u_mutant.u_rx_reset_sync.stage2_q
    && u_orig.u_clear_ack_sync.stage1_q == u_mutant.u_clear_ack_sync.stage1_q
    && u_orig.u_clear_ack_sync.stage2_q == u_mutant.u_clear_ack_sync.stage2_q;

  assign same_overflow_path = u_orig.overflow_toggle_q == u_mutant.overflow_toggle_q
    && u_orig.u_overflow_sync.stage1_q == u_mutant.u_overflow_sync.stage1_q
    && u_orig.u_overflow_sync.stage2_q == u_mutant.u_overflow_sync.stage2_q
    && u_orig.overflow_toggle_seen_q == u_mutant.overflow_toggle_seen_q;

  always_comb begin
    if (initial_active) begin
      start_equal: assume (same_state && same_overflow_path);
    end
  end

`ifdef OVERFLOW_PATH
  // The proof script merges the mutant's flops outside the overflow path into the lane's, which
  // holds while the two overflow events agree, so the events are checked.
  always_comb begin
    equal_outside_path: assume (same_state);
    overflow_event_equal: assert (u_orig.overflow_event == u_mutant.overflow_event);
  end
`endif

  // MACRO PINS
  // Equal pins from the start keep the two buffers equal, so one shared read word stands for both.
  // With ENABLED_PINS the addresses and data count only with their enables, as the macro takes them,
  // for a changed copy whose idle addresses differ.
  always_comb begin
    buffer_write_equal: assert (u_orig.u_buffer.write == u_mutant.u_buffer.write);
    buffer_read_equal: assert (u_orig.u_buffer.read == u_mutant.u_buffer.read);
`ifdef ENABLED_PINS
    if (u_orig.u_buffer.write) begin
      buffer_write_addr_equal: assert (u_orig.u_buffer.write_addr == u_mutant.u_buffer.write_addr);
      buffer_write_data_equal: assert (u_orig.u_buffer.write_data == u_mutant.u_buffer.write_data);
    end
    if (u_orig.u_buffer.read) begin
      buffer_read_addr_equal: assert (u_orig.u_buffer.read_addr == u_mutant.u_buffer.read_addr);
    end
`else
    buffer_write_addr_equal: assert (u_orig.u_buffer.write_addr == u_mutant.u_buffer.write_addr);
    buffer_write_data_equal: assert (u_orig.u_buffer.write_data == u_mutant.u_buffer.write_data);
    buffer_read_addr_equal: assert (u_orig.u_buffer.read_addr == u_mutant.u_buffer.read_addr);
`endif
  end

  // PORTS
  always_comb begin
    if (armed) begin
      head_data_equal: assert (orig_head_data == mutant_head_data);
      head_ctrl_equal: assert (orig_head_ctrl == mutant_head_ctrl);
      parked_equal: assert (orig_parked == mutant_parked);
      ready_equal: assert (orig_ready == mutant_ready);
      fault_equal: assert (orig_fault == mutant_fault);
      high_water_equal: assert (orig_high_water == mutant_high_water);
      overflow_equal: assert (orig_overflow == mutant_overflow);
    end
  end

endmodule
