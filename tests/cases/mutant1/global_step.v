// Global-step primitives for the proofs, which only the Verilog front end reads.
module initial_step (
  output active
);

  assign active = $initstate;

endmodule

module step_register (
  input      [3:0] d,
  output reg [3:0] q
);

  always @($global_clock) begin
    q <= d;
  end

endmodule

module free_choice (
  output [6:0] value
);

  assign value = $anyseq;

endmodule
