// Lane alignment on markers, lockstep reads and the 1,024-bit core word.
module deskew (
  input  logic           core_clk,
  input  logic           core_reset,
  input  logic           scan_en,
  input  logic           relink,

  // LANES
  input  logic [1023:0]  lane_head_data,
  input  logic [15:0]    lane_head_ctrl,
  input  logic [15:0]    lane_parked,
  input  logic [15:0]    lane_ready,
  input  logic [15:0]    lane_fault,
  output logic           lane_hunt,
  output logic           lane_skip,
  output logic           lane_read,

  // CORE WORD
  output logic [1023:0]  word,
  output logic           word_data,       // a good data beat is in the word register
  output logic           word_control,    // the group phase starts again

  // LINK STATE
  output logic           link_aligned,
  output logic           link_fault,
  output logic           beat_read,
  output logic           align_event,
  output logic           link_error_event
);

  localparam logic [7:0]  MARKER = 8'h4D;
  localparam logic [7:0]  IDLE = 8'h49;
  localparam logic [11:0] MARKER_SLOT = 12'd2049;   // blocks between two markers
  localparam logic [5:0]  SILENT_LIMIT = 6'd63;

  logic           aligned_q;
  logic           read_q;
  logic           read_sent_q;
  logic           head_new_q;
  logic           word_new_q;
  logic           word_clk;
  logic [1023:0]  word_q;
  logic [15:0]    word_ctrl_q;
  logic [15:0]    parked_q;
  logic           lane_fault_q;
  logic           skip_q;
  logic [1:0]     holdoff_q;
  logic [11:0]    block_count_q;
  logic [15:0]    expected_index_q;
  logic [5:0]     silent_count_q;
  logic           link_fault_q;
  logic           link_error_q;
  logic           align_event_q;
  logic           beat_read_q;

  logic [15:0]    lane_is_marker;
  logic [15:0]    lane_is_idle;
  logic [15:0]    lane_index_expected;
  logic [15:0]    lane_index_same;
  logic           all_data;
  logic           all_control;
  logic           marker_beat;
  logic           idle_beat;
  logic           marker_due;
  logic           beat_good;
  logic           beat_checked;
  logic           silent;
  logic           error_now;
  logic           fault_now;
  logic           leave_now;
  logic           hunt_ready;
  logic           align_now;

  // ---------------------------------------------------------------------------------------------
  // LOCKSTEP READ
  // ---------------------------------------------------------------------------------------------

  // The decision is registered at the centre, so the ready flags and the read each have a cycle
  // for the wire along the strip.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_q <= 1'b0;
    end
    else begin
      read_q <= aligned_q && !leave_now && (&lane_ready);
    end
  end

  assign lane_read = read_q;
  assign lane_hunt = !aligned_q;

  // Beat at the macro output, then in the lane output register, then in the word register.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_sent_q <= 1'b0;
      head_new_q <= 1'b0;
      word_new_q <= 1'b0;
    end
    else begin
      read_sent_q <= lane_read;
      head_new_q <= read_sent_q;
      word_new_q <= head_new_q;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // CORE WORD REGISTER
  // ---------------------------------------------------------------------------------------------

  // While hunting the register follows the lane heads, so the marker indices can be compared.
  clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (head_new_q | !aligned_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= lane_head_data;
    word_ctrl_q <= lane_head_ctrl;
  end

  always_ff @(posedge core_clk) begin
    parked_q <= lane_parked;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_fault_q <= 1'b0;
    end
    else begin
      lane_fault_q <= |lane_fault;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // BEAT CHECKS
  // ---------------------------------------------------------------------------------------------

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_check
    logic [15:0] index;

    assign index = word_q[64 * lane + 32 +: 16];

    assign lane_is_marker[lane] = word_q[64 * lane + 56 +: 8] == MARKER
                                  && word_q[64 * lane + 48 +: 8] == 8'(lane);
    assign lane_is_idle[lane] = word_q[64 * lane + 56 +: 8] == IDLE;
    assign lane_index_expected[lane] = index == expected_index_q;
    assign lane_index_same[lane] = index == word_q[47:32];
  end

  assign all_data = word_ctrl_q == 16'h0000;
  assign all_control = word_ctrl_q == 16'hFFFF;
  assign marker_beat = all_control && (&lane_is_marker) && (&lane_index_expected);
  assign idle_beat = all_control && (&lane_is_idle);
  assign marker_due = block_count_q == MARKER_SLOT;
  assign beat_good = marker_due ? marker_beat : (all_data || idle_beat);
  assign beat_checked = aligned_q && word_new_q;

  // ---------------------------------------------------------------------------------------------
  // LINK FAULTS
  // ---------------------------------------------------------------------------------------------

  assign silent = aligned_q && !lane_read && silent_count_q == SILENT_LIMIT;
  assign error_now = (beat_checked && !beat_good) || silent;
  assign fault_now = error_now || (aligned_q && lane_fault_q);
  assign leave_now = fault_now || (aligned_q && relink);

  always_ff @(posedge core_clk) begin
    if (core_reset || !aligned_q || lane_read) begin
      silent_count_q <= '0;
    end
    else begin
      silent_count_q <= silent_count_q + 6'd1;
    end
  end

  // Marker spacing and index
  always_ff @(posedge core_clk) begin
    if (align_now) begin
      block_count_q <= '0;
      expected_index_q <= word_q[47:32] + 16'd1;
    end
    else if (beat_checked) begin
      if (marker_beat && marker_due) begin
        block_count_q <= '0;
        expected_index_q <= expected_index_q + 16'd1;
      end
      else begin
        block_count_q <= block_count_q + 12'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // MARKER HUNT
  // ---------------------------------------------------------------------------------------------

  // Lanes parked on markers of different indices all skip to their next marker. Lanes that wait
  // a whole interval for a late lane overflow while parked and hunt on by themselves. A pause
  // after each skip lets the parked flags catch up before they are judged again.
  assign hunt_ready = !aligned_q && (&parked_q) && holdoff_q == 2'd0 && !core_reset;
  assign align_now = hunt_ready && (&lane_index_same);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      skip_q <= 1'b0;
      holdoff_q <= '0;
    end
    else if (hunt_ready && !align_now) begin
      skip_q <= 1'b1;
      holdoff_q <= 2'd2;
    end
    else begin
      skip_q <= 1'b0;
      if (holdoff_q != 2'd0) begin
        holdoff_q <= holdoff_q - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ALIGNMENT
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset || leave_now) begin
      aligned_q <= 1'b0;
    end
    else if (align_now) begin
      aligned_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      link_fault_q <= 1'b0;
      link_error_q <= 1'b0;
      align_event_q <= 1'b0;
      beat_read_q <= 1'b0;
    end
    else begin
      link_fault_q <= fault_now;
      link_error_q <= error_now;
      align_event_q <= align_now;
      beat_read_q <= beat_checked && !leave_now;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // OUTPUTS
  // ---------------------------------------------------------------------------------------------

  assign lane_skip = skip_q;
  assign word = word_q;
  // A data beat is good unless a marker was due, which keeps the marker compares off the path
  // to the gearbox's clock gates. No lane can be silent in a cycle with a beat.
  assign word_data = beat_checked && all_data && !marker_due && !lane_fault_q && !relink;
  assign word_control = !aligned_q || leave_now || (beat_checked && !all_data);
  assign link_aligned = aligned_q;
  assign link_fault = link_fault_q;
  assign beat_read = beat_read_q;
  assign align_event = align_event_q;
  assign link_error_event = link_error_q;

  // ---------------------------------------------------------------------------------------------
  // ASSERTIONS
  // ---------------------------------------------------------------------------------------------

  // A beat is checked in the word register in the third cycle after its macro read.
  word_after_read: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !$past(core_reset, 1) && !$past(core_reset, 2) && !$past(core_reset, 3)
    |-> word_new_q == $past(lane_read, 3));
  one_beat_kind: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !(word_data && word_control));
  good_data_beat: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    word_data == (beat_checked && all_data && !leave_now));
  fault_drops_alignment: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    link_fault |-> !link_aligned);

endmodule
