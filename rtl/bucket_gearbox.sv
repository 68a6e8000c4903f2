// Gearbox from three 1,024-bit data beats to two 1,536-bit bucket slots.
module bucket_gearbox (
  input  logic           core_clk,
  input  logic           core_reset,
  input  logic           scan_en,

  // CORE WORD
  input  logic [1023:0]  word,
  input  logic           word_data,
  input  logic           word_control,

  // SLOTS
  output logic           head_valid,
  output logic [19:0]    head_tag,
  output logic           bucket_valid,
  output logic [1535:0]  bucket_data
);

  logic [1:0]    phase_q;
  logic          first_beat;
  logic          second_beat;
  logic          third_beat;
  logic          low_clk;
  logic          high_clk;
  logic          hold_clk;
  logic [1023:0] bucket_low_q;     // slot bits 1023 to 0
  logic [511:0]  bucket_high_q;    // slot bits 1535 to 1024
  logic [511:0]  hold_q;           // slot B bits 511 to 0
  logic          head_valid_q;
  logic [19:0]   head_tag_q;
  logic          bucket_valid_q;

  // GROUP PHASE
  assign first_beat = word_data && phase_q == 2'd0;
  assign second_beat = word_data && phase_q == 2'd1;
  assign third_beat = word_data && phase_q == 2'd2;

  always_ff @(posedge core_clk) begin
    if (core_reset || word_control || third_beat) begin
      phase_q <= 2'd0;
    end
    else if (word_data) begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // BUCKET REGISTER
  // Slot A is built in place from beats 0 and 1. Slot B's first 512 bits wait in hold_q during
  // the cycle in which slot A is presented.
  clock_gate u_low_gate (
    .clk         (core_clk),
    .enable      (first_beat | third_beat | core_reset),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (core_clk),
    .enable      (second_beat | third_beat | core_reset),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (second_beat | core_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge low_clk) begin
    if (phase_q == 2'd2) begin
      bucket_low_q <= {word[511:0], hold_q};
    end
    else begin
      bucket_low_q <= word;
    end
  end

  always_ff @(posedge high_clk) begin
    if (phase_q == 2'd2) begin
      bucket_high_q <= word[1023:512];
    end
    else begin
      bucket_high_q <= word[511:0];
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_q <= word[1023:512];
  end

  // SLOT HEADERS
  // Bit 63 of a slot is its valid bit, and bits 62 to 43 its tag.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_valid_q <= 1'b0;
      bucket_valid_q <= 1'b0;
    end
    else begin
      head_valid_q <= (first_beat && word[63]) || (second_beat && word[575]);
      bucket_valid_q <= (second_beat && bucket_low_q[63]) || (third_beat && hold_q[63]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (first_beat) begin
      head_tag_q <= word[62:43];
    end
    else if (second_beat) begin
      head_tag_q <= word[574:555];
    end
  end

  assign head_valid = head_valid_q;
  assign head_tag = head_tag_q;
  assign bucket_valid = bucket_valid_q;
  assign bucket_data = {bucket_high_q, bucket_low_q};

  // ASSERTIONS
  // The deskew checks a beat in the third cycle after its macro read, so this puts bucket_valid
  // exactly three cycles after the read of the slot's last beat.
  bucket_after_last_beat: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    bucket_valid |-> $past(second_beat || third_beat));
  phase_in_range: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    phase_q != 2'd3);

endmodule
