`timescale 1ns/1ps

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [53:0] ring_in_frame,
  input  logic        ring_out_valid,
  input  logic [53:0] ring_out_frame
);

  localparam int  TIMEOUT_CYCLES = 400;
  localparam real DRIVE_DELAY = 1.0;      // inside the ring's 5 ns input budget

  // FRAME KINDS
  localparam bit [1:0] READ = 2'd0;
  localparam bit [1:0] WRITE = 2'd1;
  localparam bit [1:0] RESPONSE = 2'd2;
  localparam bit [1:0] ERROR = 2'd3;

  int        errors = 0;
  int        transactions = 0;
  int        reset_edges = 0;
  int        release_edges = 0;
  bit        reset_acted = 1'b0;
  bit [53:0] received [$];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %t ring master: %s", $realtime, message);
    end
  endfunction

  function automatic bit [53:0] frame(bit [1:0] kind, bit [3:0] hops, bit [15:0] address, bit [31:0] data);
    return {kind, hops, address, data};
  endfunction

  // MONITOR
  // No frame may leave while the node is in reset. The check starts at the fourth ring edge after the
  // reset port falls, when the synchronized reset has cleared the output register.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_edges++;
      if (reset_edges >= 4) begin
        reset_acted = 1'b1;
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid during ring reset");
        end
      end
      release_edges = 0;
    end else begin
      reset_edges = 0;
      release_edges++;
      if (reset_acted) begin
        if ($isunknown(ring_out_valid)) begin
          fail("ring_out_valid unknown");
        end else if (ring_out_valid) begin
          received.push_back(ring_out_frame);
        end
      end
    end
  end

  // FRAMES
  task automatic send(bit [53:0] value);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_frame = value;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
  endtask

  // Waits for the first frame that satisfies the match. Any frame ahead of it is unexpected.
  task automatic expect_frame(bit [53:0] mask, bit [53:0] value, int cycles, output bit [53:0] found,
                              output bit ok);
    ok = 1'b0;
    found = '0;
    for (int c = 0; c < cycles && !ok; c++) begin
      @(posedge ring_clk);
      if (!ring_rst_n) begin
        received.delete();
        return;
      end
      while (received.size() != 0 && !ok) begin
        found = received.pop_front();
        if ((found & mask) == (value & mask)) begin
          ok = 1'b1;
        end else begin
          fail($sformatf("unexpected ring frame %h", found));
        end
      end
    end
  endtask

  function automatic void check_quiet();
    while (received.size() != 0) begin
      fail($sformatf("unexpected ring frame %h", received.pop_front()));
    end
  endfunction

  // TRANSACTIONS
  // A response or error response with the request's address, hop count 0, ends the transaction.
  task automatic transact(bit [1:0] kind, bit [15:0] address, bit [31:0] data, output bit [1:0] reply_kind,
                          output bit [31:0] reply_data, output bit ok);
    bit [53:0] found;
    check_quiet();
    transactions++;
    send(frame(kind, 4'd0, address, data));
    expect_frame({2'b10, 4'hF, 16'hFFFF, 32'h0}, frame(RESPONSE, 4'd0, address, 32'h0), TIMEOUT_CYCLES,
                 found, ok);
    reply_kind = found[53:52];
    reply_data = found[31:0];
  endtask

  task automatic read(bit [15:0] address, output bit [31:0] data);
    bit [1:0] kind;
    bit       ok;
    transact(READ, address, 32'h0, kind, data, ok);
    if (!ok) begin
      fail($sformatf("no response to the read of %h", address));
    end else if (kind != RESPONSE) begin
      fail($sformatf("read of %h answered with error %0d", address, data));
    end
  endtask

  task automatic write(bit [15:0] address, bit [31:0] data);
    bit [1:0]  kind;
    bit [31:0] reply;
    bit        ok;
    transact(WRITE, address, data, kind, reply, ok);
    if (!ok) begin
      fail($sformatf("no response to the write of %h", address));
    end else if (kind != RESPONSE || reply != data) begin
      fail($sformatf("write of %h = %h answered kind %0d data %h", address, data, kind, reply));
    end
  endtask

  // The node takes frames from the third ring edge after its reset port rises, so the first read is
  // driven after the second edge and must be answered without a second try.
  task automatic read_first_after_reset(bit [15:0] address, output bit [31:0] data);
    bit [1:0]  kind;
    bit [53:0] found;
    bit        ok;
    check_quiet();
    if (release_edges > 2) begin
      fail($sformatf("first read after the ring reset started %0d edges after the release", release_edges));
    end
    while (release_edges < 2) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
    end
    transactions++;
    ring_in_valid = 1'b1;
    ring_in_frame = frame(READ, 4'd0, address, 32'h0);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    if (release_edges != 3 || !ring_rst_n) begin
      fail($sformatf("first frame after the ring reset sampled at edge %0d after the release", release_edges));
    end
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
    expect_frame({2'b10, 4'hF, 16'hFFFF, 32'h0}, frame(RESPONSE, 4'd0, address, 32'h0), TIMEOUT_CYCLES, found, ok);
    kind = found[53:52];
    data = found[31:0];
    if (!ok || kind != RESPONSE) begin
      fail($sformatf("frame at the third ring edge after the reset not served: ok %0d kind %0d", ok, kind));
    end
  endtask

  // The frame is driven at once and sampled at the next ring edge, so that an access can be placed
  // against the release of another domain's reset.
  task automatic transact_now(bit [1:0] kind, bit [15:0] address, bit [31:0] data, output bit [1:0] reply_kind,
                              output bit [31:0] reply_data, output bit ok);
    bit [53:0] found;
    check_quiet();
    transactions++;
    ring_in_valid = 1'b1;
    ring_in_frame = frame(kind, 4'd0, address, data);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
    expect_frame({2'b10, 4'hF, 16'hFFFF, 32'h0}, frame(RESPONSE, 4'd0, address, 32'h0), TIMEOUT_CYCLES,
                 found, ok);
    reply_kind = found[53:52];
    reply_data = found[31:0];
  endtask

  // PROTOCOL CASES
  // A request for a node further on passes with its hop count decremented, a response passes
  // unchanged, a second request while one is in progress is refused as busy, and unknown addresses
  // and read-only registers are refused.
  task automatic protocol_cases(bit [15:0] spare_address);
    bit [53:0] found;
    bit [1:0]  kind;
    bit [31:0] data;
    bit        ok;

    check_quiet();
    send(frame(WRITE, 4'd2, 16'h0001, 32'hCAFE0001));
    expect_frame('1, frame(WRITE, 4'd1, 16'h0001, 32'hCAFE0001), 8, found, ok);
    if (!ok) fail("request with hop count 2 did not pass");

    send(frame(RESPONSE, 4'd5, 16'h0042, 32'h12345678));
    expect_frame('1, frame(RESPONSE, 4'd5, 16'h0042, 32'h12345678), 8, found, ok);
    if (!ok) fail("passing response changed or lost");

    send(frame(ERROR, 4'd0, 16'h0043, 32'h2));
    expect_frame('1, frame(ERROR, 4'd0, 16'h0043, 32'h2), 8, found, ok);
    if (!ok) fail("passing error response changed or lost");

    transact(READ, 16'h0005, 32'h0, kind, data, ok);
    if (!ok || kind != ERROR || data != 32'd2) fail($sformatf("read of 0x0005: kind %0d data %0d", kind, data));

    transact(WRITE, 16'h0000, 32'h1, kind, data, ok);
    if (!ok || kind != ERROR || data != 32'd2) fail($sformatf("write to ID: kind %0d data %0d", kind, data));

    transact(WRITE, 16'h0022, 32'h1, kind, data, ok);
    if (!ok || kind != ERROR || data != 32'd2) fail($sformatf("write to LINK_ERRORS: kind %0d data %0d", kind, data));

    // busy: the second request follows the first by one cycle
    check_quiet();
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_frame = frame(READ, 4'd0, 16'h0003, 32'h0);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_frame = frame(READ, 4'd0, spare_address, 32'h0);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
    expect_frame('1, frame(ERROR, 4'd0, spare_address, 32'h1), 8, found, ok);
    if (!ok) fail("second request in progress not refused as busy");
    expect_frame({2'b11, 4'hF, 16'hFFFF, 32'h0}, frame(RESPONSE, 4'd0, 16'h0003, 32'h0), TIMEOUT_CYCLES, found, ok);
    if (!ok) fail("first request lost behind a busy refusal");
    check_quiet();
  endtask

endmodule
