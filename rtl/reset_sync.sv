// Reset synchronizer, asserted and released on the clock edge, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic synced_reset;

  sync_2ff u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (synced_reset)
  );

  assign reset = test_mode ? ~rst_n : synced_reset;

endmodule
