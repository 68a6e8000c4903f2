// Admission of lookups: slot allocation, context write and the first pass's descriptor read.
module admit (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  // LOOKUP PORT
  input  logic          lkp_valid,
  output logic          lkp_ready,
  input  logic [159:0]  lkp_key,
  input  logic [5:0]    lkp_profile,
  input  logic [15:0]   lkp_tag,

  // STATE
  input  logic          cfg_enable,
  input  logic          link_up,
  input  logic          link_down,
  input  logic          result_taken,

  // CONTEXT AND DESCRIPTOR PORTS
  output logic          context_request,
  input  logic          context_grant,
  output logic          descriptor_request,
  input  logic          descriptor_grant,
  output logic          enter,
  output logic [7:0]    slot,
  output logic [159:0]  key,
  output logic [15:0]   tag,
  output logic [5:0]    profile,

  // ORDER
  output logic          accept,
  output logic [8:0]    stat_inflight,
  output logic          ev_lookup
);

  logic       ready_q;
  logic       held;
  logic       written;
  logic       dead;
  logic       entering;
  logic       leave;
  logic [7:0] sequence_q;
  logic [8:0] inflight;
  logic       slot_free;
  logic       ready_next;
  logic       key_clock;

  assign lkp_ready = ready_q & ~core_reset;
  assign accept = lkp_valid & lkp_ready;

  // LOOKUP BUFFER
  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (accept | core_reset),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key <= lkp_key;
    tag <= lkp_tag;
    profile <= lkp_profile;
    slot <= sequence_q;
  end

  // BUFFER STATE
  // A lookup that the link down catches still writes its context, because its error result takes
  // the caller's tag from there.
  assign context_request = held & ~written;
  assign descriptor_request = held & ~entering & ~dead & (written | context_grant);
  assign leave = entering | (held & dead & (written | context_grant));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= 1'b0;
      written <= 1'b0;
      dead <= 1'b0;
      entering <= 1'b0;
    end
    else if (accept) begin
      held <= 1'b1;
      written <= 1'b0;
      dead <= link_down;
      entering <= 1'b0;
    end
    else begin
      held <= held & ~leave;
      written <= (written | context_grant) & ~leave;
      dead <= (dead | link_down) & ~leave;
      entering <= descriptor_grant;
    end
  end

  assign enter = entering;

  // SEQUENCE AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sequence_q <= 8'd0;
      inflight <= 9'd0;
    end
    else begin
      if (accept) begin
        sequence_q <= sequence_q + 8'd1;
      end
      if (accept && !result_taken) begin
        inflight <= inflight + 9'd1;
      end
      else if (!accept && result_taken) begin
        inflight <= inflight - 9'd1;
      end
    end
  end

  // Ready is never set in a cycle that accepts, so only a result can change the count here.
  assign slot_free = ~inflight[8] | result_taken;

  assign stat_inflight = inflight;
  assign ev_lookup = accept;

  // READY
  // The buffer is free in the next cycle when it is empty or its lookup enters the hash pipeline then.
  assign ready_next = cfg_enable & link_up & ~link_down & ~accept & slot_free
                    & (~held | leave | descriptor_grant);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= ready_next;
    end
  end

  // CHECKS
  assert property (@(posedge clk) !(lkp_valid && lkp_ready && core_reset));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) accept |-> !held || leave);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) inflight <= 9'd256);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) descriptor_grant |-> descriptor_request);

endmodule
