// Pass sequencer: context store, tag check, pass merge, escalation, credits and link state.
module pass_seq #(
  parameter int TABLES = 2
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  // RX PATH
  input  logic          head_valid,
  input  logic [19:0]   head_tag,
  input  logic          bucket_valid,
  input  logic          link_aligned,
  input  logic          link_fault,
  input  logic          beat_read,
  output logic          relink,
  input  logic          tx_fault,

  // CONFIGURATION
  input  logic [7:0]    cfg_credit_limit,
  input  logic [15:0]   cfg_timeout,
  input  logic [191:0]  cfg_profile,

  // COMPARE
  output logic [159:0]  compare_key,
  output logic          base_hit,
  output logic [15:0]   base_priority,
  input  logic          best_hit,
  input  logic [23:0]   best_result,
  input  logic [15:0]   best_priority,
  input  logic          replace,

  // DESCRIPTORS
  output logic          desc_rd_en,
  output logic [7:0]    desc_rd_addr,

  // ADMISSION
  input  logic          admit_context_request,
  output logic          admit_context_grant,
  input  logic          admit_descriptor_request,
  output logic          admit_descriptor_grant,
  input  logic [7:0]    admit_slot,
  input  logic [159:0]  admit_key,
  input  logic [15:0]   admit_tag,
  input  logic [5:0]    admit_profile,

  // HASH AND ISSUE
  input  logic          hash_ready,
  output logic [159:0]  context_key,
  output logic          prefetch_capture,
  output logic          escalate_valid,
  output logic [7:0]    escalate_context,
  output logic [5:0]    escalate_profile,
  output logic [1:0]    escalate_pass,
  output logic          lookup_complete,
  input  logic          push_valid,
  input  logic [7:0]    push_context,
  input  logic [5:0]    push_profile,
  input  logic [1:0]    push_pass,
  input  logic          issue_overflow,
  output logic [1:0]    epoch,
  output logic          link_up,
  output logic          link_down,

  // REORDER BUFFER
  output logic          completion_valid,
  output logic [7:0]    completion_slot,
  output logic [15:0]   completion_tag,
  output logic          completion_hit,
  output logic [23:0]   completion_result,
  output logic [15:0]   completion_priority,
  input  logic          tag_read_request,
  input  logic [7:0]    tag_read_slot,
  output logic          tag_read_grant,
  output logic [15:0]   tag_read_data,

  // STATUS
  output logic [7:0]    stat_credits,
  output logic          ev_link_down,
  output logic          ev_tag_error,
  output logic          ev_stale_drop,
  output logic          ev_timeout,
  output logic          ev_bucket
);

  localparam int FIFO_DEPTH = (128 + TABLES - 1) / TABLES;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);
  localparam logic [1:0] LAST_TABLE = 2'(TABLES - 1);

  // Upper context word: key bits 159 to 128, caller's tag, best entry so far.
  localparam int HI_TAG = 32;
  localparam int HI_HIT = 48;
  localparam int HI_RESULT = 49;
  localparam int HI_PRIORITY = 73;

  logic [127:0] context_lo_rdata;
  logic [127:0] context_hi_rdata;

  // HEADER FIELDS
  logic [7:0] head_context;
  logic [1:0] head_table;
  logic [5:0] head_profile;
  logic [1:0] head_pass;

  assign head_context = head_tag[19:12];
  assign head_table = head_tag[11:10];
  assign head_profile = head_tag[7:2];
  assign head_pass = head_tag[1:0];

  // LINK STATE
  logic        link_up_q;
  logic        hunting_q;
  logic        tag_error_q;
  logic        relink_q;
  logic [1:0]  epoch_q;
  logic [11:0] drain_count;
  logic [11:0] drain_beats;
  logic        response_late;

  assign drain_beats = 12'd2050 + {3'b000, cfg_credit_limit, 1'b0};
  assign link_down = link_up_q & (link_fault | tx_fault | tag_error_q | issue_overflow | response_late
                   | ~link_aligned);

  // After a link down the count waits until deskew has dropped the old alignment.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_up_q <= 1'b0;
      hunting_q <= 1'b0;
      relink_q <= 1'b0;
      epoch_q <= 2'd0;
      drain_count <= '0;
    end
    else begin
      relink_q <= link_down;
      if (link_down) begin
        link_up_q <= 1'b0;
        hunting_q <= 1'b1;
        epoch_q <= epoch_q + 2'd1;
        drain_count <= '0;
      end
      else if (hunting_q || !link_aligned) begin
        hunting_q <= hunting_q & link_aligned;
        drain_count <= '0;
      end
      else if (!link_up_q && beat_read) begin
        drain_count <= drain_count + 12'd1;
        if (drain_count + 12'd1 >= drain_beats) begin
          link_up_q <= 1'b1;
        end
      end
    end
  end

  assign link_up = link_up_q;
  assign epoch = epoch_q;
  assign relink = relink_q;

  // EXPECTED-TAG FIFO
  // One entry a pass; the table field of the expected tag counts through the pass at the head. The
  // head entry is kept in a register of its own, so the tag check starts from flops.
  logic [15:0]          fifo_entry [FIFO_DEPTH];
  logic [FIFO_BITS-1:0] fifo_read;
  logic [FIFO_BITS-1:0] fifo_read_next;
  logic [FIFO_BITS-1:0] fifo_write;
  logic [FIFO_BITS-1:0] fifo_target;
  logic [7:0]           tag_count;
  logic [1:0]           expected_table;
  logic                 fifo_empty;
  logic [15:0]          fifo_head;
  logic [15:0]          push_entry;
  logic [19:0]          expected_tag;
  logic                 fifo_push;
  logic                 fifo_pop;
  logic                 fifo_advance;

  assign fifo_empty = tag_count == 8'd0;
  assign expected_tag = {fifo_head[15:8], expected_table, epoch_q, fifo_head[7:0]};
  assign fifo_push = push_valid & ~link_down;
  assign fifo_advance = fifo_pop & (expected_table == LAST_TABLE);
  assign push_entry = {push_context, push_profile, push_pass};
  assign fifo_read_next = (fifo_read == FIFO_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_read + 1'b1;
  assign fifo_target = fifo_advance ? fifo_read_next : fifo_read;

  // The three sums are formed ahead of the late pop, which only selects one.
  logic [7:0] count_pushed;
  logic [7:0] count_popped;
  logic [7:0] count_both;
  logic [7:0] count_next;

  assign count_pushed = tag_count + 8'(TABLES);
  assign count_popped = tag_count - 8'd1;
  assign count_both = tag_count + 8'(TABLES - 1);

  always_comb begin
    case ({fifo_push, fifo_pop})
      2'b10: count_next = count_pushed;
      2'b01: count_next = count_popped;
      2'b11: count_next = count_both;
      default: count_next = tag_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push && fifo_write == fifo_target) begin
      fifo_head <= push_entry;
    end
    else begin
      fifo_head <= fifo_entry[fifo_target];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || link_down) begin
      fifo_read <= '0;
      fifo_write <= '0;
      tag_count <= 8'd0;
      expected_table <= 2'd0;
    end
    else begin
      if (fifo_push) begin
        fifo_write <= (fifo_write == FIFO_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_write + 1'b1;
      end
      if (fifo_advance) begin
        fifo_read <= fifo_read_next;
        expected_table <= 2'd0;
      end
      else if (fifo_pop) begin
        expected_table <= expected_table + 2'd1;
      end
      tag_count <= count_next;
    end
  end

  assign stat_credits = (cfg_credit_limit > tag_count) ? cfg_credit_limit - tag_count : 8'd0;

  // TAG CHECK AT THE HEADER
  logic head_live;
  logic head_checked;
  logic head_merge;
  logic head_mismatch;

  assign head_live = head_valid & link_up_q & ~link_down;
  // A header of another epoch while tags are expected is a mismatch, not a stale drop: dropping it
  // would leave its expected tag at the FIFO head for good and leak the credit.
  assign head_checked = head_live & ~fifo_empty;
  assign head_merge = head_checked & (head_tag == expected_tag);
  assign head_mismatch = head_checked & (head_tag != expected_tag);
  assign fifo_pop = head_merge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_error_q <= 1'b0;
    end
    else begin
      tag_error_q <= head_mismatch;
    end
  end

  assign ev_tag_error = head_mismatch;
  assign ev_stale_drop = head_valid & ~head_merge & ~head_mismatch;

  // RESPONSE TIME-OUT
  // The wait restarts at every header and is held while the FIFO is empty. A header that finds tags
  // expected either pops the head or takes the link down, so the count always belongs to the head.
  // The flag stays up in the cycle after the link down, which is why the event is gated by link up.
  logic [15:0] response_wait;

  always_ff @(posedge clk) begin
    if (core_reset || fifo_empty || head_valid) begin
      response_wait <= '0;
      response_late <= 1'b0;
    end
    else begin
      response_wait <= response_wait + 16'd1;
      response_late <= response_wait >= cfg_timeout;
    end
  end

  assign ev_timeout = response_late & link_up_q;

  // CONTEXT READ AND DESCRIPTOR PREFETCH
  // Both start on the header of a pass's first bucket, before the tag check settles, because
  // the macros' setup leaves no room for it. A read for a bucket that is later dropped is harmless.
  logic head_first;
  logic head_read;
  logic prefetch;
  logic head_read_q;
  logic prefetch_q;

  assign head_first = head_valid & (head_table == 2'd0);
  assign head_read = head_first & link_up_q & ~link_down;
  assign prefetch = head_read & (head_pass != 2'd3);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_read_q <= 1'b0;
      prefetch_q <= 1'b0;
    end
    else begin
      head_read_q <= head_read;
      prefetch_q <= prefetch;
    end
  end

  assign prefetch_capture = prefetch_q;
  assign context_key = {context_hi_rdata[31:0], context_lo_rdata};

  // PASS REGISTERS
  // Loaded in the cycle after the context read. The compare takes the key from the macro output,
  // which holds until the next read, and tag reads wait while a pass is open to keep it there.
  logic         pass_clock;
  logic [31:0]  pass_key_hi_q;
  logic [15:0]  pass_tag_q;
  logic         pass_hit_q;
  logic [23:0]  pass_result_q;
  logic [15:0]  pass_priority_q;
  logic         pass_open;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (head_read_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    pass_key_hi_q <= context_hi_rdata[31:0];
    pass_tag_q <= context_hi_rdata[HI_TAG +: 16];
    pass_hit_q <= context_hi_rdata[HI_HIT];
    pass_result_q <= context_hi_rdata[HI_RESULT +: 24];
    pass_priority_q <= context_hi_rdata[HI_PRIORITY +: 16];
  end

  assign compare_key = context_key;

  // BUCKET SLOT
  logic       slot_pending;
  logic       slot_merge;
  logic [7:0] slot_context;
  logic [1:0] slot_table;
  logic [5:0] slot_profile;
  logic [1:0] slot_pass;
  logic       slot_final;
  logic       slot_stop;
  logic [2:0] profile_field [64];
  logic [2:0] head_profile_field;

  // PASSES and STOP_ON_HIT are read at the header of each bucket, so they are settled by the
  // header of the pass's last one.
  always_comb begin
    for (int f = 0; f < 64; f++) begin
      profile_field[f] = cfg_profile[3*f +: 3];
    end
  end

  assign head_profile_field = profile_field[head_profile];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_pending <= 1'b0;
      slot_merge <= 1'b0;
    end
    else if (head_valid) begin
      slot_pending <= 1'b1;
      slot_merge <= head_merge;
    end
    else begin
      slot_pending <= slot_pending & ~bucket_valid & link_aligned & ~link_fault;
      slot_merge <= slot_merge & ~bucket_valid & ~link_down;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      slot_context <= head_context;
      slot_table <= head_table;
      slot_profile <= head_profile;
      slot_pass <= head_pass;
      slot_final <= head_pass >= head_profile_field[1:0];
      slot_stop <= head_profile_field[2];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || link_down) begin
      pass_open <= 1'b0;
    end
    else if (head_read) begin
      pass_open <= 1'b1;
    end
    else if (bucket_valid && slot_table == LAST_TABLE) begin
      pass_open <= 1'b0;
    end
  end

  // COMPARE STAGE
  logic       merge_valid;
  logic       merge_first;
  logic       merge_last;
  logic       merge_final;
  logic       merge_stop;
  logic [7:0] merge_context;
  logic [5:0] merge_profile;
  logic [1:0] merge_pass;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      merge_valid <= 1'b0;
    end
    else begin
      merge_valid <= bucket_valid & slot_merge & ~link_down;
    end
  end

  always_ff @(posedge clk) begin
    if (bucket_valid) begin
      merge_first <= slot_table == 2'd0;
      merge_last <= slot_table == LAST_TABLE;
      merge_final <= slot_final;
      merge_stop <= slot_stop;
      merge_context <= slot_context;
      merge_profile <= slot_profile;
      merge_pass <= slot_pass;
    end
  end

  // MERGE AND ESCALATION
  logic [23:0] base_result;
  logic        new_hit;
  logic [23:0] new_result;
  logic [15:0] new_priority;
  logic        changed;
  logic        decide;
  logic        complete;
  logic        escalate;
  logic        running_hit;
  logic [23:0] running_result;
  logic [15:0] running_priority;
  logic        running_changed;

  assign base_hit = merge_first ? pass_hit_q : running_hit;
  assign base_result = merge_first ? pass_result_q : running_result;
  assign base_priority = merge_first ? pass_priority_q : running_priority;

  assign new_hit = base_hit | best_hit;
  assign new_result = replace ? best_result : base_result;
  assign new_priority = replace ? best_priority : base_priority;
  assign changed = replace | (~merge_first & running_changed);

  assign decide = merge_valid & merge_last;
  assign complete = decide & (merge_final | (merge_stop & new_hit));
  assign escalate = decide & ~complete & ~link_down;

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      running_hit <= new_hit;
      running_result <= new_result;
      running_priority <= new_priority;
      running_changed <= changed;
    end
  end

  assign escalate_valid = escalate;
  assign escalate_context = merge_context;
  assign escalate_profile = merge_profile;
  assign escalate_pass = merge_pass + 2'd1;
  assign lookup_complete = complete;
  assign ev_bucket = merge_valid;

  // COMPLETION
  // A completion decided in the cycle of a link down still reaches the reorder buffer.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      completion_valid <= 1'b0;
    end
    else begin
      completion_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      completion_slot <= merge_context;
      completion_tag <= pass_tag_q;
      completion_hit <= new_hit;
      completion_result <= new_result;
      completion_priority <= new_priority;
    end
  end

  // ESCALATION WRITES
  // Only a pass that improved the best is written back. Two entries cover the cycles in which
  // first-bucket reads hold the port.
  logic [7:0]  write_slot [2];
  logic [88:0] write_word [2];
  logic        write_read;
  logic        write_next;
  logic [1:0]  write_count;
  logic        write_pending;
  logic        write_push;
  logic        escalation_write;

  assign write_push = escalate & changed;
  assign write_pending = write_count != 2'd0;
  assign escalation_write = write_pending & ~head_first;

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_slot[write_next] <= merge_context;
      write_word[write_next] <= {new_priority, new_result, new_hit, pass_tag_q, pass_key_hi_q};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_read <= 1'b0;
      write_next <= 1'b0;
      write_count <= 2'd0;
    end
    else begin
      if (write_push) begin
        write_next <= ~write_next;
      end
      if (escalation_write) begin
        write_read <= ~write_read;
      end
      write_count <= write_count + (write_push ? 2'd1 : 2'd0) - (escalation_write ? 2'd1 : 2'd0);
    end
  end

  // CONTEXT PORTS
  // Priority: first-bucket read, escalation write, admission write, tag read for an error result.
  // A first-bucket header holds the port even while the link is down, which keeps the link state
  // out of the macros' address path.
  logic         lo_enable;
  logic         lo_write;
  logic [7:0]   lo_addr;
  logic         hi_enable;
  logic         hi_write;
  logic [7:0]   hi_addr;
  logic [127:0] hi_wdata;
  logic [127:0] admit_hi_word;

  assign admit_context_grant = admit_context_request & ~head_first & ~write_pending;
  assign tag_read_grant = tag_read_request & ~head_first & ~pass_open & ~write_pending & ~admit_context_request;

  assign admit_hi_word = {80'd0, admit_tag, admit_key[159:128]};

  assign lo_enable = head_read | admit_context_grant;
  assign lo_write = ~head_first;
  assign lo_addr = head_first ? head_context : admit_slot;

  assign hi_enable = head_read | escalation_write | admit_context_grant | tag_read_grant;
  assign hi_write = escalation_write | admit_context_grant;

  always_comb begin
    if (head_first) begin
      hi_addr = head_context;
    end
    else if (escalation_write) begin
      hi_addr = write_slot[write_read];
    end
    else if (admit_context_grant) begin
      hi_addr = admit_slot;
    end
    else begin
      hi_addr = tag_read_slot;
    end
  end

  assign hi_wdata = write_pending ? {39'd0, write_word[write_read]} : admit_hi_word;
  assign tag_read_data = context_hi_rdata[HI_TAG +: 16];

  sram_256x128 u_context_lo (
    .clk    (clk),
    .enable (lo_enable),
    .write  (lo_write),
    .addr   (lo_addr),
    .wdata  (admit_key[127:0]),
    .rdata  (context_lo_rdata)
  );

  sram_256x128 u_context_hi (
    .clk    (clk),
    .enable (hi_enable),
    .write  (hi_write),
    .addr   (hi_addr),
    .wdata  (hi_wdata),
    .rdata  (context_hi_rdata)
  );

  // DESCRIPTOR PORT
  // An admission read is granted only when no escalation can take the hash pipeline in this cycle
  // or the next, so the admission always enters it in the cycle after its read.
  logic escalation_possible_now;
  logic escalation_possible_next;

  assign escalation_possible_now = merge_valid & merge_last & ~merge_final;
  assign escalation_possible_next = bucket_valid & slot_merge & (slot_table == LAST_TABLE) & ~slot_final;

  assign admit_descriptor_grant = admit_descriptor_request & ~prefetch & ~escalation_possible_now
                                & ~escalation_possible_next & hash_ready & link_up_q & ~link_down;

  assign desc_rd_en = prefetch | admit_descriptor_grant;
  assign desc_rd_addr = prefetch ? {head_profile, head_pass + 2'd1} : {admit_profile, 2'b00};

  assign ev_link_down = link_down;

  // CHECKS
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    $onehot0({head_read, escalation_write, admit_context_grant, tag_read_grant}));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(prefetch && admit_descriptor_grant));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(fifo_pop && fifo_empty));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(fifo_push && (tag_count + 8'(TABLES) > 8'd128)));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(write_push && (write_count == 2'd2) && !escalation_write));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(head_valid && slot_pending && !bucket_valid));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    bucket_valid |-> slot_pending);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(head_read && (write_count != 2'd0) && (write_slot[write_read] == head_context)));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(head_read && (write_count == 2'd2) && (write_slot[~write_read] == head_context)));

endmodule
