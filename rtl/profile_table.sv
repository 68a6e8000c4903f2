// Pass descriptor memory shared by the lookup engine and the ring.
module profile_table (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // LOOKUP ENGINE READ
  input  logic          desc_rd_en,
  input  logic [7:0]    desc_rd_addr,
  output logic [255:0]  desc_rd_data,

  // RING ACCESS
  input  logic          ring_req,
  input  logic          ring_write,
  input  logic [10:0]   ring_addr,         // {entry, word}
  input  logic [31:0]   ring_wdata,
  output logic          ring_done,
  output logic [31:0]   ring_rdata
);

  logic [7:0] entry;
  logic [2:0] word;
  logic       half;
  logic       commit;

  assign entry  = ring_addr[10:3];
  assign word   = ring_addr[2:0];
  assign half   = word[2];
  assign commit = (word[1:0] == 2'd3);

  // RING SCHEDULE
  // Staging writes need no macro cycle. Reads and the committing writes take the first cycle that the
  // lookup engine leaves free.
  logic pending_q;
  logic stage_write;
  logic access;
  logic done_q;

  assign stage_write = pending_q & ring_write & ~commit;
  assign access      = pending_q & ~(ring_write & ~commit) & ~desc_rd_en;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
      done_q    <= 1'b0;
    end
    else begin
      pending_q <= ring_req | (pending_q & ~stage_write & ~access);
      done_q    <= stage_write | access;
    end
  end

  assign ring_done = done_q;

  // STAGING REGISTER
  logic [31:0] stage_q [3];

  for (genvar w = 0; w < 3; w++) begin : g_stage
    logic        stage_clk;
    logic [31:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_write & (word[1:0] == 2'(w))),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      word_q <= ring_wdata;
    end

    assign stage_q[w] = word_q;
  end

  // MACROS
  logic [127:0] macro_wdata;
  logic [127:0] rdata_lo;
  logic [127:0] rdata_hi;
  logic         enable_lo;
  logic         enable_hi;
  logic         write_lo;
  logic         write_hi;
  logic [7:0]   macro_addr;

  assign macro_wdata = {ring_wdata, stage_q[2], stage_q[1], stage_q[0]};
  assign macro_addr  = desc_rd_en ? desc_rd_addr : entry;
  assign enable_lo   = desc_rd_en | (access & ~half);
  assign enable_hi   = desc_rd_en | (access & half);
  assign write_lo    = access & ~half & ring_write;
  assign write_hi    = access & half & ring_write;

  sram_256x128 u_descriptor_lo (
    .clk    (clk),
    .enable (enable_lo),
    .write  (write_lo),
    .addr   (macro_addr),
    .wdata  (macro_wdata),
    .rdata  (rdata_lo)
  );

  sram_256x128 u_descriptor_hi (
    .clk    (clk),
    .enable (enable_hi),
    .write  (write_hi),
    .addr   (macro_addr),
    .wdata  (macro_wdata),
    .rdata  (rdata_hi)
  );

  // HELD READ DATA
  // A ring read moves one macro's output, yet the engine keeps using its last descriptor until it reads
  // again. The first ring read of a half after an engine read saves that half, which is shown until then.
  logic         ring_read_lo;
  logic         ring_read_hi;
  logic         hold_lo_q;
  logic         hold_hi_q;
  logic [127:0] save_lo_q;
  logic [127:0] save_hi_q;
  logic         save_lo_clk;
  logic         save_hi_clk;

  assign ring_read_lo = access & ~half & ~ring_write;
  assign ring_read_hi = access & half & ~ring_write;

  always_ff @(posedge clk) begin
    if (reset | desc_rd_en) begin
      hold_lo_q <= 1'b0;
      hold_hi_q <= 1'b0;
    end
    else begin
      hold_lo_q <= hold_lo_q | ring_read_lo;
      hold_hi_q <= hold_hi_q | ring_read_hi;
    end
  end

  clock_gate u_save_lo_gate (
    .clk         (clk),
    .enable      (ring_read_lo & ~hold_lo_q),
    .test_enable (scan_en),
    .gated_clk   (save_lo_clk)
  );

  clock_gate u_save_hi_gate (
    .clk         (clk),
    .enable      (ring_read_hi & ~hold_hi_q),
    .test_enable (scan_en),
    .gated_clk   (save_hi_clk)
  );

  always_ff @(posedge save_lo_clk) begin
    save_lo_q <= rdata_lo;
  end

  always_ff @(posedge save_hi_clk) begin
    save_hi_q <= rdata_hi;
  end

  assign desc_rd_data[127:0]   = hold_lo_q ? save_lo_q : rdata_lo;
  assign desc_rd_data[255:128] = hold_hi_q ? save_hi_q : rdata_hi;

  // RING READ DATA
  // ring_addr is held by the ring node until the response is taken.
  logic [127:0] ring_half;

  assign ring_half  = half ? rdata_hi : rdata_lo;
  assign ring_rdata = ring_half[32*word[1:0] +: 32];

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) desc_rd_en |-> !write_lo && !write_hi && macro_addr == desc_rd_addr);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(enable_lo && enable_hi) || desc_rd_en);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) ring_req |-> !pending_q);

endmodule
