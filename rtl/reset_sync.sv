// Reset synchronizer, asserted and released on the clock edge, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic synced_reset;
  logic bypass_reset;

  sync_2ff u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (synced_reset)
  );

  // The bypass is a kit cell so that synthesis cannot fold the raw reset into a glitch-free mux,
  // where test_mode held low would no longer cut it from the registers.
  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (~rst_n),
    .Y (bypass_reset)
  );

  assign reset = bypass_reset | (~test_mode & synced_reset);

endmodule
