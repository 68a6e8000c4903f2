// Ternary match of a bucket's four entries and the best of them by priority.
module compare (
  input  logic          clk,
  input  logic          bucket_valid,
  input  logic [1535:0] bucket_data,
  input  logic [159:0]  key,

  // RUNNING BEST OF THE LOOKUP
  input  logic          base_hit,
  input  logic [15:0]   base_priority,

  // BEST OF THE BUCKET, CYCLE AFTER BUCKET_VALID
  output logic          best_hit,
  output logic [23:0]   best_result,
  output logic [15:0]   best_priority,
  output logic          replace
);

  localparam int ENTRIES = 4;
  localparam int ENTRY_BITS = 368;
  localparam int HEADER_BITS = 64;

  logic [159:0] value          [ENTRIES];
  logic [159:0] mask           [ENTRIES];
  logic [23:0]  result         [ENTRIES];
  logic [15:0]  entry_priority [ENTRIES];
  logic         valid          [ENTRIES];

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] beats [ENTRIES];  // beats[i][j]: entry i is preferred to entry j

  // ENTRY FIELDS
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      value[e] = bucket_data[HEADER_BITS + ENTRY_BITS*e +: 160];
      mask[e] = bucket_data[HEADER_BITS + ENTRY_BITS*e + 160 +: 160];
      result[e] = bucket_data[HEADER_BITS + ENTRY_BITS*e + 320 +: 24];
      entry_priority[e] = bucket_data[HEADER_BITS + ENTRY_BITS*e + 344 +: 16];
      valid[e] = bucket_data[HEADER_BITS + ENTRY_BITS*e + 360];
    end
  end

  // TERNARY MATCH
  // The key may come straight from the context macro, so the match is registered on its own and
  // the priority select follows in the next cycle.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = valid[e] & ~|((key ^ value[e]) & mask[e]);
    end
  end

  // PAIRWISE PRIORITY ORDER
  // The lower entry number wins a tie.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          beats[i][j] = entry_priority[i] >= entry_priority[j];
        end
        else if (i > j) begin
          beats[i][j] = entry_priority[i] > entry_priority[j];
        end
        else begin
          beats[i][j] = 1'b1;
        end
      end
    end
  end

  // MATCH REGISTERS
  logic [ENTRIES-1:0] match_q;
  logic [ENTRIES-1:0] beats_q [ENTRIES];
  logic [23:0]        result_q [ENTRIES];
  logic [15:0]        priority_q [ENTRIES];

  always_ff @(posedge clk) begin
    match_q <= match;
    for (int e = 0; e < ENTRIES; e++) begin
      beats_q[e] <= beats[e];
      result_q[e] <= result[e];
      priority_q[e] <= entry_priority[e];
    end
  end

  // BEST OF THE BUCKET
  logic [ENTRIES-1:0] select;
  logic [ENTRIES-1:0] above_base;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      select[i] = match_q[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          select[i] = select[i] & (~match_q[j] | beats_q[i][j]);
        end
      end
    end
  end

  always_comb begin
    best_result = '0;
    best_priority = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      best_result = best_result | (result_q[e] & {24{select[e]}});
      best_priority = best_priority | (priority_q[e] & {16{select[e]}});
    end
  end

  assign best_hit = |match_q;

  // AGAINST THE RUNNING BEST
  // Each entry is compared with the running best beside the select, which keeps the merge short.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      above_base[e] = priority_q[e] > base_priority;
    end
  end

  assign replace = |(select & ({ENTRIES{~base_hit}} | above_base));

  // CHECKS
  assert property (@(posedge clk) $past(bucket_valid) |-> $onehot0(select));
  assert property (@(posedge clk) $past(bucket_valid) |-> (|match_q) == (|select));

endmodule
