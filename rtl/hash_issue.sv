// Hash and issue: masks and hashes each pass's key, forms its requests and writes them to the TX buffer.
module hash_issue #(
  parameter int TABLES = 2
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 link_down,
  input  logic [1:0]           epoch,

  // KEY AND DESCRIPTOR
  input  logic [159:0]         context_key,
  input  logic                 prefetch_capture,
  input  logic [159:0]         admit_key,
  input  logic [255:0]         desc_rd_data,

  // PASSES TO ISSUE
  input  logic                 escalate_valid,
  input  logic [7:0]           escalate_context,
  input  logic [5:0]           escalate_profile,
  input  logic [1:0]           escalate_pass,
  input  logic                 admit_enter,
  input  logic [7:0]           admit_slot,
  input  logic [5:0]           admit_profile,
  input  logic                 lookup_complete,
  output logic                 hash_ready,
  output logic                 issue_overflow,

  // CONFIGURATION
  input  logic [7:0]           cfg_credit_limit,
  input  logic [TABLES*32-1:0] cfg_table_base,
  input  logic [TABLES*5-1:0]  cfg_table_size,

  // TX BUFFER
  output logic                 txq_write,
  output logic [TABLES*64-1:0] txq_data,
  input  logic                 txq_ready,
  input  logic [3:0]           txq_used,
  output logic [7:0]           push_context,
  output logic [5:0]           push_profile,
  output logic [1:0]           push_pass
);

  function automatic logic [31:0] rotl(input logic [31:0] value, input int amount);
    rotl = (value << amount) | (value >> (32 - amount));
  endfunction

  // KEY MASK AND FOLD
  // The fold of the next pass is taken in the cycle after its descriptor prefetch and kept in each
  // table's pipeline, so an escalation starts with the hash itself.
  logic [159:0] source_key;
  logic [159:0] masked_key;
  logic [31:0]  folded_key;

  assign source_key = prefetch_capture ? context_key : admit_key;
  assign masked_key = source_key & desc_rd_data[159:0];
  assign folded_key = masked_key[31:0] ^ rotl(masked_key[63:32], 7) ^ rotl(masked_key[95:64], 13)
                    ^ rotl(masked_key[127:96], 19) ^ rotl(masked_key[159:128], 25);

  // PIPELINE CONTROL
  logic       first_valid;
  logic       second_valid;
  logic       third_valid;
  logic       first_free;
  logic       second_free;
  logic       third_free;
  logic       escalate_enter;
  logic       admit_go;
  logic       load_first;
  logic       load_second;
  logic       load_third;
  logic [15:0] first_tag;
  logic [15:0] second_tag;
  logic [15:0] third_tag;

  assign third_free = ~third_valid | txq_ready;
  assign second_free = ~second_valid | third_free;
  assign first_free = ~first_valid | second_free;

  assign escalate_enter = escalate_valid & first_free;
  assign admit_go = admit_enter & ~link_down;
  assign load_first = escalate_enter | admit_go;
  assign load_second = first_valid & second_free;
  assign load_third = second_valid & third_free;

  always_ff @(posedge clk) begin
    if (core_reset || link_down) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end
    else begin
      first_valid <= load_first | (first_valid & ~second_free);
      second_valid <= load_second | (second_valid & ~third_free);
      third_valid <= load_third | (third_valid & ~txq_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      first_tag <= escalate_enter ? {escalate_context, escalate_profile, escalate_pass}
                                  : {admit_slot, admit_profile, 2'd0};
    end
    if (load_second) begin
      second_tag <= first_tag;
    end
    if (load_third) begin
      third_tag <= second_tag;
    end
  end

  // An escalation that finds the pipeline stalled cannot wait, so it takes the link down and its
  // lookup ends with an error like every other lookup in flight.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_overflow <= 1'b0;
    end
    else begin
      issue_overflow <= escalate_valid & ~first_free;
    end
  end

  // CREDITS
  // Every lookup with a pass in progress holds TABLES credits from its admission to its completion,
  // so an escalation always finds its credits and only admissions are checked. The completion
  // returns them a cycle late, and the check ignores that cycle's return, both on the safe side.
  logic [8:0] tokens;
  logic       returned;
  logic       credit_ok;
  logic       room_for_one;
  logic       room_for_two;

  assign room_for_one = tokens + 9'(TABLES) <= {1'b0, cfg_credit_limit};
  assign room_for_two = tokens + 9'(2*TABLES) <= {1'b0, cfg_credit_limit};

  always_ff @(posedge clk) begin
    if (core_reset || link_down) begin
      tokens <= 9'd0;
      returned <= 1'b0;
      credit_ok <= 1'b0;
    end
    else begin
      returned <= lookup_complete;
      if (admit_go && !returned) begin
        tokens <= tokens + 9'(TABLES);
      end
      else if (!admit_go && returned) begin
        tokens <= tokens - 9'(TABLES);
      end
      credit_ok <= admit_go ? room_for_two : room_for_one;
    end
  end

  // TX PATH ROOM
  // New lookups wait while the three stages and the TX buffer hold more than ADMIT_OCCUPANCY passes,
  // because at TABLES = 3 a pass takes two TX beats and admissions alone would fill all eleven places.
  // The count is two cycles old and one more admission can be on its way, so an escalation still finds
  // three places, more than its rate can use while the TX lanes run.
  localparam logic [3:0] ADMIT_OCCUPANCY = 4'd6;

  logic [3:0] path_occupancy;
  logic       path_room;

  assign path_occupancy = txq_used + 4'(first_valid) + 4'(second_valid) + 4'(third_valid);

  always_ff @(posedge clk) begin
    if (core_reset || link_down) begin
      path_room <= 1'b0;
    end
    else begin
      path_room <= (path_occupancy <= ADMIT_OCCUPANCY);
    end
  end

  assign hash_ready = (~first_valid | second_free) & credit_ok & path_room;

  // TABLE PIPELINES
  logic [31:0] address [TABLES];

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    hash_pipe u_pipe (
      .clk             (clk),
      .core_reset      (core_reset),
      .scan_en         (scan_en),
      .folded_key      (folded_key),
      .seed            (desc_rd_data[160 + 32*t +: 32]),
      .capture_next    (prefetch_capture),
      .load_first      (load_first),
      .first_from_next (escalate_enter),
      .load_second     (load_second),
      .load_third      (load_third),
      .table_base      (cfg_table_base[32*t +: 32]),
      .table_size      (cfg_table_size[5*t +: 5]),
      .address         (address[t])
    );

    assign txq_data[64*t +: 64] = {1'b1, third_tag[15:8], 2'(t), epoch, third_tag[7:0], 11'd0, address[t]};
  end

  // TX BUFFER WRITE
  assign txq_write = third_valid & txq_ready & ~link_down;
  assign push_context = third_tag[15:8];
  assign push_profile = third_tag[7:2];
  assign push_pass = third_tag[1:0];

  // CHECKS
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(admit_enter && (first_valid || escalate_valid)));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !(prefetch_capture && admit_enter));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    tokens <= 9'd128);

  // Reissue loop: with the TX buffer ready, the escalated pass is written three cycles after it
  // enters, four after the bucket_valid of the pass's last bucket.
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    $past(escalate_enter, 3) && $past(txq_ready && !link_down, 2) && $past(txq_ready && !link_down, 1)
    && txq_ready && !link_down |-> txq_write && (push_context == $past(escalate_context, 3)));

endmodule
