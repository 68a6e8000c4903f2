// Hash and bucket address of one candidate table.
module hash_pipe (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [31:0] folded_key,
  input  logic [31:0] seed,
  input  logic        capture_next,
  input  logic        load_first,
  input  logic        first_from_next,
  input  logic        load_second,
  input  logic        load_third,
  input  logic [31:0] table_base,
  input  logic [4:0]  table_size,
  output logic [31:0] address
);

  logic [31:0] mixed;
  logic [31:0] next_mixed;
  logic [31:0] first_mixed;
  logic [31:0] second_offset;
  logic [31:0] spread;
  logic [31:0] hash;
  logic [31:0] size_mask;

  logic next_clock;
  logic first_clock;
  logic second_clock;
  logic third_clock;

  function automatic logic [31:0] rotl(input logic [31:0] value, input int amount);
    rotl = (value << amount) | (value >> (32 - amount));
  endfunction

  // SEEDED FOLD
  assign mixed = folded_key ^ seed;

  // CLOCK GATES
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (capture_next | core_reset),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first | core_reset),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second | core_reset),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (load_third | core_reset),
    .test_enable (scan_en),
    .gated_clk   (third_clock)
  );

  // NEXT PASS, FOLDED AHEAD
  always_ff @(posedge next_clock) begin
    next_mixed <= mixed;
  end

  // STAGE 1
  always_ff @(posedge first_clock) begin
    first_mixed <= first_from_next ? next_mixed : mixed;
  end

  // STAGE 2
  assign spread = first_mixed ^ rotl(first_mixed, 9) ^ (rotl(first_mixed, 3) & rotl(first_mixed, 22));
  assign hash = spread ^ rotl(spread, 16);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      size_mask[i] = i < int'(table_size);
    end
  end

  always_ff @(posedge second_clock) begin
    second_offset <= hash & size_mask;
  end

  // STAGE 3
  always_ff @(posedge third_clock) begin
    address <= table_base + second_offset;
  end

endmodule
