`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int LONGEST = 1024;  // no chain may be longer
  localparam int WINDOW = 160;    // bits compared after the longest chain has filled
  localparam int CYCLES = LONGEST + WINDOW;

  logic        clock = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic        pattern [CHAINS][CYCLES + 1];
  logic        sample [CHAINS][CYCLES + 1];
  int          length [CHAINS];
  int          flops_expected;
  int          flops_found;
  int          errors;
  logic [31:0] state;

  // DEVICE
  // In shift the PHY drives every lane clock from the test clock, so one clock feeds every domain.
  oloron_atcam dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .lkp_ready      (),
    .lkp_valid      (1'b0),
    .res_error      (),
    .res_hit        (),
    .res_ready      (1'b0),
    .res_valid      (),
    .ring_clk       (clock),
    .ring_in_valid  (1'b0),
    .ring_out_valid (),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .tx_clk         (clock),
    .tx_rst_n       (1'b1),
    .lkp_key        ('0),
    .lkp_profile    ('0),
    .lkp_tag        ('0),
    .res_priority   (),
    .res_result     (),
    .res_tag        (),
    .ring_in_frame  ('0),
    .ring_out_frame (),
    .rx_clk         ({16{clock}}),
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
    errors = 0;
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
        $display("SCAN chain %0d: the pattern does not come out (%0d of %0d samples unknown)",
                 c, unknown, WINDOW);
        errors++;
      end
      else begin
        $display("SCAN chain %0d: %0d flops", c, length[c]);
        flops_found += length[c];
      end
    end

    // TOTAL
    // Every scan flop must sit in exactly one chain, so a chain that skips flops shows here.
    if (errors == 0 && flops_found != flops_expected) begin
      $display("SCAN chains hold %0d flops, the netlist has %0d", flops_found, flops_expected);
      errors++;
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d bits compared on each", CHAINS, flops_found, WINDOW);
    end
    else begin
      $display("SCAN FAIL: %0d faults", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
