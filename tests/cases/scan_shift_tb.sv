`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int LONGEST = 1024;  // no chain may be longer
  localparam int WINDOW = 160;    // bits compared after the longest chain has filled
  localparam int CYCLES = LONGEST + WINDOW;

  logic        clock = 1'b0;
  logic        core_pin;
  logic        other_pins;
  int          skew_ps = 0;    // other clock pins against core_clk, either sign
  int          skew_budget;
  int          skews [2] = '{1, -1};
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic        pattern [CHAINS][CYCLES + 1];
  logic        sample [CHAINS][CYCLES + 1];
  int          length [CHAINS];
  int          flops_expected;
  int          flops_found;
  int          errors;
  logic [31:0] state;

  // CLOCK PINS
  // In shift the PHY drives every clock pin from the test clock, with up to the skew budget between
  // pins. The core pin and all other pins are driven apart, each late by its share of the skew.
  always @(clock) core_pin <= #((skew_ps < 0 ? -skew_ps : 0) / 1000.0) clock;
  always @(clock) other_pins <= #((skew_ps > 0 ? skew_ps : 0) / 1000.0) clock;

  // DEVICE
  oloron_atcam dut (
    .core_clk       (core_pin),
    .core_rst_n     (1'b1),
    .lkp_ready      (),
    .lkp_valid      (1'b0),
    .res_error      (),
    .res_hit        (),
    .res_ready      (1'b0),
    .res_valid      (),
    .ring_clk       (other_pins),
    .ring_in_valid  (1'b0),
    .ring_out_valid (),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .tx_clk         (other_pins),
    .tx_rst_n       (1'b1),
    .lkp_key        ('0),
    .lkp_profile    ('0),
    .lkp_tag        ('0),
    .res_priority   (),
    .res_result     (),
    .res_tag        (),
    .ring_in_frame  ('0),
    .ring_out_frame (),
    .rx_clk         ({16{other_pins}}),
    .rx_ctrl        ('0),
    .rx_data        ('0),
    .rx_rst_n       ('1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tx_ctrl        (),
    .tx_data        ()
  );

  always #5 clock = ~clock;

  // PATTERN
  // A 32-bit LFSR per chain, each from its own seed, so that no shift of one chain's stream aligned
  // another length over the window.
  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // SHIFT
  // Inputs change at the falling edge and outputs are sampled just before the next rising edge, so
  // sample[c][n] is the chain output after n shift edges.
  initial begin
    if (!$value$plusargs("scan_flops=%d", flops_expected)) begin
      $fatal(1, "SCAN FAIL: +scan_flops=N, the number of scan flops in the netlist, is not given");
    end
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1234_5677 + 32'h0101_0101 * c;
      for (int n = 1; n <= CYCLES; n++) begin
        state = step(state);
        pattern[c][n] = state[0];
      end
    end

    // SKEW PASSES
    // One flush with the other clock pins late by the budget against core_clk, and one with them
    // early, so every lockup point is crossed at both ends of the budget.
    if (!$value$plusargs("skew_ps=%d", skew_budget)) begin
      $fatal(1, "SCAN FAIL: +skew_ps=N, the test clock's skew budget between pins, is not given");
    end
    errors = 0;
    foreach (skews[pass]) begin
      skew_ps = skews[pass] * skew_budget;
      repeat (4) @(posedge clock);
      @(negedge clock);
      for (int n = 1; n <= CYCLES; n++) begin
        for (int c = 0; c < CHAINS; c++) begin
          scan_in[c] = pattern[c][n];
        end
        @(posedge clock);
        #4;
        for (int c = 0; c < CHAINS; c++) begin
          sample[c][n] = scan_out[c];
        end
        @(negedge clock);
      end

      // LENGTHS
      // A chain of L flops returns input n after n + L - 1 edges, inverted once per flop.
      flops_found = 0;
      for (int c = 0; c < CHAINS; c++) begin
        length[c] = 0;
        for (int candidate = 1; candidate <= LONGEST && length[c] == 0; candidate++) begin
          bit aligned;
          aligned = 1'b1;
          for (int n = LONGEST + 1; n <= CYCLES && aligned; n++) begin
            if (sample[c][n] !== (pattern[c][n - candidate + 1] ^ candidate[0])) begin
              aligned = 1'b0;
            end
          end
          if (aligned) begin
            length[c] = candidate;
          end
        end
        if (length[c] == 0) begin
          int unknown;
          unknown = 0;
          for (int n = LONGEST + 1; n <= CYCLES; n++) begin
            if ($isunknown(sample[c][n])) begin
              unknown++;
            end
          end
          $display("SCAN chain %0d: the pattern does not come out at skew %0d ps (%0d of %0d samples unknown)",
                   c, skew_ps, unknown, WINDOW);
          errors++;
        end
        else begin
          $display("SCAN chain %0d: %0d flops, skew %0d ps", c, length[c], skew_ps);
          flops_found += length[c];
        end
      end

      // TOTAL
      // Every scan flop must sit in exactly one chain, so a chain that skips flops shows here.
      if (errors == 0 && flops_found != flops_expected) begin
        $display("SCAN chains hold %0d flops at skew %0d ps, the netlist has %0d", flops_found, skew_ps, flops_expected);
        errors++;
      end

    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d bits compared on each, skew %0d ps either way",
               CHAINS, flops_found, WINDOW, skew_budget);
    end
    else begin
      $display("SCAN FAIL: %0d faults", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
