// Configuration ring node with its request and acknowledge crossing into the core domain.
module ring_node (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // RING
  input  logic         ring_in_valid,
  input  logic [53:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [53:0]  ring_out_frame,

  // REGISTER ACCESS
  output logic         reg_req,
  output logic         reg_write,
  output logic [15:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_done,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_error
);

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR    = 2'd3;
  localparam logic [31:0] ERROR_BUSY    = 32'd1;
  localparam logic [31:0] ERROR_ADDRESS = 32'd2;

  // Ring side state
  logic        pending_q;          // request taken, response not yet built
  logic        req_q;
  logic        resp_q;             // response waiting for an empty slot
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] data_q;             // request data, then response data
  logic        error_q;
  logic        out_valid_q;
  logic [53:0] out_frame_q;

  // Core side state
  logic        taken_q;
  logic        ack_q;
  logic        abort_q;
  logic        start_q;
  logic        capture_write_q;
  logic [15:0] capture_addr_q;
  logic [31:0] capture_wdata_q;

  // SYNCHRONIZERS
  logic req_sync;
  logic taken_sync;
  logic ack_sync;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  sync_2ff #(.WIDTH(1)) u_taken_sync (
    .clk (ring_clk),
    .d   (taken_q),
    .q   (taken_sync)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // FRAME DECODE
  logic [1:0]  in_kind;
  logic [3:0]  in_hop;
  logic [15:0] in_addr;
  logic [31:0] in_data;
  logic        in_request;
  logic        for_node;
  logic        busy;
  logic        take;
  logic        refuse;

  assign in_kind    = ring_in_frame[53:52];
  assign in_hop     = ring_in_frame[51:48];
  assign in_addr    = ring_in_frame[47:32];
  assign in_data    = ring_in_frame[31:0];
  assign in_request = ring_in_valid & ~in_kind[1];
  assign for_node   = in_request & (in_hop == 4'd0);
  assign busy       = pending_q | resp_q;
  assign take       = for_node & ~busy;
  assign refuse     = for_node & busy;

  // RING OUTPUT
  logic        out_valid;
  logic [53:0] out_frame;

  always_comb begin
    out_valid = 1'b0;
    out_frame = ring_in_frame;
    if (refuse) begin
      out_valid = 1'b1;
      out_frame = {KIND_ERROR, 4'd0, in_addr, ERROR_BUSY};
    end
    else if (in_request & ~for_node) begin
      out_valid         = 1'b1;
      out_frame[51:48] = in_hop - 4'd1;
    end
    else if (ring_in_valid & ~in_request) begin
      out_valid = 1'b1;
    end
    else if (~ring_in_valid & resp_q) begin
      out_valid = 1'b1;
      out_frame = {error_q ? KIND_ERROR : KIND_RESPONSE, 4'd0, addr_q, data_q};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_q <= 1'b0;
    end
    else begin
      out_valid_q <= out_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_frame_q <= out_frame;
  end

  assign ring_out_valid = out_valid_q & ~ring_reset;
  assign ring_out_frame = out_frame_q;

  // RING HANDSHAKE
  // A request is raised only when the core half is idle, and dropped on the acknowledge. An acknowledge
  // with abort set comes from a core reset, and the request is then raised again once the core is idle.
  logic launch;
  logic answer;
  logic finish;

  assign launch = pending_q & ~req_q & ~taken_sync & ~ack_sync;
  assign answer = req_q & ack_sync;
  assign finish = answer & ~abort_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending_q <= 1'b0;
      req_q     <= 1'b0;
      resp_q    <= 1'b0;
    end
    else begin
      pending_q <= take | (pending_q & ~finish);
      req_q     <= launch | (req_q & ~answer);
      resp_q    <= finish | (resp_q & ring_in_valid);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      write_q <= in_kind[0];
      addr_q  <= in_addr;
      data_q  <= in_data;
    end
    else if (finish) begin
      if (reg_error) begin
        data_q <= ERROR_ADDRESS;
      end
      else if (~write_q) begin
        data_q <= reg_rdata;
      end
      error_q <= reg_error;
    end
  end

  // CORE HANDSHAKE
  // A core reset acknowledges with abort unless a response is already offered, which then stays valid.
  logic start;

  assign start = req_sync & ~taken_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      start_q <= 1'b0;
      taken_q <= 1'b1;
      ack_q   <= 1'b1;
      abort_q <= abort_q | ~ack_q;
    end
    else begin
      start_q <= start;
      if (start) begin
        taken_q <= 1'b1;
      end
      else if (ack_q & ~req_sync) begin
        taken_q <= 1'b0;
        ack_q   <= 1'b0;
        abort_q <= 1'b0;
      end
      else if (taken_q & ~ack_q & reg_done) begin
        ack_q <= 1'b1;
      end
    end
  end

  // REQUEST CAPTURE
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_write_q <= write_q;
    capture_addr_q  <= addr_q;
    capture_wdata_q <= data_q;
  end

  assign reg_req   = start_q;
  assign reg_write = capture_write_q;
  assign reg_addr  = capture_addr_q;
  assign reg_wdata = capture_wdata_q;

  // CHECKS
  assert property (@(posedge ring_clk) disable iff (ring_reset !== 1'b0)
    $rose(req_q) |-> $past(!taken_sync && !ack_sync));
  assert property (@(posedge ring_clk) disable iff (ring_reset !== 1'b0)
    $fell(req_q) && !$past(ring_reset) |-> $past(ack_sync));
  assert property (@(posedge ring_clk) disable iff (ring_reset !== 1'b0)
    req_q && $past(req_q) |-> $stable(addr_q) && $stable(data_q) && $stable(write_q));
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    $fell(ack_q) |-> $past(!req_sync));
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    $rose(ack_q) && !$past(core_reset) |-> $past(taken_q && reg_done));
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    ack_q && $past(ack_q) |-> $stable(reg_rdata) && $stable(reg_error) && $stable(abort_q));
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    reg_done |-> taken_q && !ack_q);

endmodule
