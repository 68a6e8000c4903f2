`timescale 1ns/1ps

module reset_unknown_tb;

  localparam real CORE_PERIOD = 0.6779;
  localparam real LANE_PERIOD = 1.2421;
  localparam real TX_PERIOD = 1.2423;
  localparam real RING_PERIOD = 10.0;
  localparam int HOLD_CYCLES = 8;      // each reset is held this many cycles of its own clock
  localparam int SETTLE_CYCLES = 40;   // cycles of the reset's clock after its release
  localparam int RUN_CYCLES = 1500;    // core cycles after power-up

  logic         core_clk = 1'b0;
  logic [15:0]  rx_clk = '0;
  logic         tx_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [15:0]  rx_rst_n = '1;
  logic         tx_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         lkp_ready;
  logic         res_valid;
  logic         res_hit;
  logic         res_error;
  logic         ring_out_valid;
  logic [127:0] tx_data;
  logic [1:0]   tx_ctrl;
  logic         checking = 1'b0;
  int           unknown_core;
  int           unknown_tx;
  int           unknown_ring;
  int           samples;

  // DEVICE
  // Every data input is held at a known idle value, so an unknown output can only come from state
  // that a reset has missed.
  oloron_atcam dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lkp_ready      (lkp_ready),
    .lkp_valid      (1'b0),
    .res_error      (res_error),
    .res_hit        (res_hit),
    .res_ready      (1'b1),
    .res_valid      (res_valid),
    .ring_clk       (ring_clk),
    .ring_in_valid  (1'b0),
    .ring_out_valid (ring_out_valid),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .lkp_key        ('0),
    .lkp_profile    ('0),
    .lkp_tag        ('0),
    .res_priority   (),
    .res_result     (),
    .res_tag        (),
    .ring_in_frame  ('0),
    .ring_out_frame (),
    .rx_clk         (rx_clk),
    .rx_ctrl        ('0),
    .rx_data        ('0),
    .rx_rst_n       (rx_rst_n),
    .scan_in        ('0),
    .scan_out       (),
    .tx_ctrl        (tx_ctrl),
    .tx_data        (tx_data)
  );

  // CLOCKS
  // Lane clocks differ slightly, so that no two lanes keep one phase.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_clock
    initial begin
      #(0.037 * lane);
      forever #(LANE_PERIOD / 2 + 0.00005 * lane) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // CONTROL OUTPUTS
  // Each output is sampled on the falling edge of its own clock, once checking has begun.
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({lkp_ready, res_valid, res_hit, res_error})) begin
        if (unknown_core == 0) begin
          $display("RESET at %0.3f ns: core outputs lkp_ready %b, res_valid %b, res_hit %b, res_error %b",
                   $realtime, lkp_ready, res_valid, res_hit, res_error);
        end
        unknown_core++;
      end
    end
  end

  always @(negedge tx_clk) begin
    if (checking && $isunknown({tx_ctrl, tx_data[127], tx_data[63]})) begin
      if (unknown_tx == 0) begin
        $display("RESET at %0.3f ns: tx_ctrl %b, tx_data[127] %b, tx_data[63] %b",
                 $realtime, tx_ctrl, tx_data[127], tx_data[63]);
      end
      unknown_tx++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      if (unknown_ring == 0) begin
        $display("RESET at %0.3f ns: ring_out_valid %b", $realtime, ring_out_valid);
      end
      unknown_ring++;
    end
  end

  task automatic report(string step);
    $display("RESET %s: unknown samples core %0d, tx %0d, ring %0d", step, unknown_core, unknown_tx, unknown_ring);
  endtask

  // SEQUENCE
  // Power-up holds every reset together and releases them one by one. Each reset is then applied
  // alone while the others run, and the outputs must stay known throughout.
  initial begin
    unknown_core = 0;
    unknown_tx = 0;
    unknown_ring = 0;
    samples = 0;

    // The design's assertions stay off until power-up reset has acted, because a disable iff on a
    // reset that is still unknown does not disable them.
    $assertoff(0, dut);
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    for (int lane = 0; lane < 16; lane++) begin
      @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    $asserton(0, dut);
    repeat (RUN_CYCLES) @(posedge core_clk);
    report("power-up");

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    report("core alone");

    for (int lane = 0; lane < 16; lane++) begin
      @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b0;
      repeat (HOLD_CYCLES) @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge rx_clk[lane]);
    end
    report("each lane alone");

    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(negedge tx_clk);
    tx_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge tx_clk);
    report("tx alone");

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    report("ring alone");

    if (samples == 0) begin
      $display("RESET FAIL: no sample was taken");
      $fatal(1, "reset check sampled nothing");
    end
    else if (unknown_core + unknown_tx + unknown_ring > 0) begin
      $display("RESET FAIL: control outputs unknown after reset, in %0d samples",
               unknown_core + unknown_tx + unknown_ring);
      $fatal(1, "control outputs unknown after reset");
    end
    else begin
      $display("RESET PASS: %0d core samples, every control output known after each reset", samples);
    end
    $finish;
  end

endmodule
