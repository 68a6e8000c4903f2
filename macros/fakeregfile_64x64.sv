// Behavioural model of the 64-word by 64-bit two-clock register file macro.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];

  // WRITE PORT
  // An unknown enable or address spoils every word it may have touched, as the silicon would.
  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
    end
    else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Output data is defined only in the cycle after a read, so nothing may rely on it holding.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end
    else begin
      rdata_out <= 'x;
    end
  end

endmodule
