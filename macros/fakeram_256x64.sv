// Behavioural model of the 256-word by 64-bit single-port SRAM macro.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [0:255];

  // An unknown enable, write or address spoils what it may have touched, as the silicon would.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in)) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
    end
    else if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          for (int i = 0; i < 256; i++) begin
            mem[i] <= 'x;
          end
        end
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
