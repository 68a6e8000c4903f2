// Free clocks, resets and core controls that the chip gives one RX lane.
module lane_environment (
  input  logic        rx_clk,
  input  logic        core_clk,
  input  logic        rx_reset_request,    // input of the last flop of the lane reset synchronizer
  input  logic        core_reset_request,  // input of the last flop of the core reset synchronizer
  input  logic        hunt_next,
  input  logic        skip_next,
  input  logic        read_next,
  input  logic        status_clear_next,
  input  logic [63:0] buffer_read_data,
  output logic        initial_active,
  output logic        rx_reset,
  output logic        core_reset,
  output logic        armed,
  output logic        hunt,
  output logic        skip,
  output logic        read,
  output logic        status_clear
);

  logic [2:0]  rx_reset_cycles;
  logic [2:0]  core_reset_cycles;
  logic        rx_released;
  logic        core_released;
  logic [3:0]  step_now;
  logic [3:0]  step_before;
  logic        rx_rise;
  logic        core_rise;
  logic [1:0]  core_edges;            // core edges since the last lane edge
  logic [2:0]  core_edges_now;

  initial_step u_initial_step (
    .active (initial_active)
  );

  // CLOCKS
  // Clocks are free inputs. At 1.475 GHz against 804.9 MHz and 200 ppm, every lane cycle holds one
  // or two core edges, and that is all that is assumed of their frequencies.
  step_register u_step (
    .d (step_now),
    .q (step_before)
  );

  assign rx_rise = rx_clk && !step_before[1];
  assign core_rise = core_clk && !step_before[0];
  assign core_edges = step_before[3:2];
  assign core_edges_now = {1'b0, core_edges} + {2'b00, core_rise};
  assign step_now = {rx_rise ? 2'd0 : core_edges_now[1:0], rx_clk, core_clk};

`ifndef FREE_CLOCKS
  always_comb begin
    core_edges_bound: assume (core_edges_now <= 3'd2);
    if (rx_rise) begin
      core_edges_per_lane_cycle: assume (core_edges_now >= 3'd1);
    end
  end
`endif

  // RESETS
  // In functional mode (test_mode low) reset_sync ends in a flop on its own domain clock.
  always_ff @(posedge rx_clk) begin
    rx_reset <= rx_reset_request;
  end

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_request;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset) begin
      rx_reset_cycles <= '0;
    end
    else if (rx_reset_cycles != 3'd7) begin
      rx_reset_cycles <= rx_reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      core_reset_cycles <= '0;
    end
    else if (core_reset_cycles != 3'd7) begin
      core_reset_cycles <= core_reset_cycles + 3'd1;
    end
  end

  // Every reset is held for at least four cycles of its own clock.
  always_comb begin
    if (rx_reset && rx_reset_cycles < 3'd3) begin
      rx_reset_held: assume (rx_reset_request);
    end
    if (core_reset && core_reset_cycles < 3'd3) begin
      core_reset_held: assume (core_reset_request);
    end
  end

  // POWER-UP
  // Both domains start in reset, and the lane is compared from the release of both power-up resets.
  always_ff @(posedge rx_clk) begin
    if (!rx_reset) begin
      rx_released <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      core_released <= 1'b1;
    end
  end

  assign armed = (rx_released || !rx_reset) && (core_released || !core_reset);

  always_comb begin
    if (initial_active) begin
      power_up: assume (rx_reset && core_reset && rx_reset_cycles == '0 && core_reset_cycles == '0
        && !rx_released && !core_released);
    end
  end

  // CORE CONTROLS
  // hunt, skip and read come from deskew registers, status_clear from a ring register.
  always_ff @(posedge core_clk) begin
    hunt <= hunt_next;
    skip <= skip_next;
    read <= read_next;
    status_clear <= status_clear_next;
  end

endmodule
