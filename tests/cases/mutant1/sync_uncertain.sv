// Two-flop synchronizer whose first stage may take a change one edge late.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] sampled_q;         // d at the previous edge
  logic [WIDTH-1:0] late;              // free at every edge
  logic [6:0]       choice;

  free_choice u_choice (
    .value (choice)
  );

  assign late = choice[WIDTH-1:0];

  // A bit that changed since the previous edge may resolve to its old value once, as a first stage
  // that went metastable or a bit that arrived late on a skewed bus would.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      stage1_q[i] <= late[i] ? sampled_q[i] : d[i];
    end
    sampled_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
