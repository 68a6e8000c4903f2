`timescale 1ns/1ps

module link_decoder (
  input  logic [15:0]   rx_clk,
  input  logic [1023:0] rx_data,
  input  logic [15:0]   rx_ctrl,
  input  logic          enable
);

  import atcam_model::*;

  localparam int MARKER_SPACING = 2050;

  typedef struct packed {
    bit        control;
    bit [63:0] data;
  } block_t;

  int    errors = 0;
  int    markers = 0;
  slot_t decoded [$];

  block_t    lane_queue [16][$];
  bit        aligned = 1'b0;
  int        beats_since_marker = 0;
  bit [15:0] last_marker = 16'h0;
  int        group_position = 0;
  slot_t     slot_a;
  slot_t     slot_b;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %t link decoder: %s", $realtime, message);
    end
  endfunction

  // LANE CAPTURE
  for (genvar n = 0; n < 16; n++) begin : g_capture
    always @(posedge rx_clk[n]) begin
      if (enable) begin
        lane_queue[n].push_back({rx_ctrl[n], rx_data[64*n +: 64]});
      end
    end
  end

  function automatic bit is_marker(block_t block);
    return block.control && block.data[63:56] == 8'h4D;
  endfunction

  function automatic bit all_ready();
    for (int n = 0; n < 16; n++) begin
      if (lane_queue[n].size() == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ALIGNMENT
  // Each lane drops blocks until a marker heads it, and lanes behind the newest marker index drop theirs.
  function automatic void hunt();
    bit        all_markers;
    bit [15:0] newest;
    for (int n = 0; n < 16; n++) begin
      while (lane_queue[n].size() != 0 && !is_marker(lane_queue[n][0])) begin
        void'(lane_queue[n].pop_front());
      end
    end
    all_markers = 1'b1;
    newest = 16'h0;
    for (int n = 0; n < 16; n++) begin
      if (lane_queue[n].size() == 0) begin
        all_markers = 1'b0;
      end else if (lane_queue[n][0].data[47:32] > newest) begin
        newest = lane_queue[n][0].data[47:32];
      end
    end
    if (!all_markers) begin
      return;
    end
    for (int n = 0; n < 16; n++) begin
      if (lane_queue[n][0].data[47:32] != newest) begin
        void'(lane_queue[n].pop_front());
        return;
      end
    end
    aligned = 1'b1;
    beats_since_marker = MARKER_SPACING - 1;
    last_marker = newest - 16'd1;
    group_position = 0;
  endfunction

  // BEATS
  function automatic void take_beat();
    block_t      block [16];
    bit [1023:0] beat;
    for (int n = 0; n < 16; n++) begin
      block[n] = lane_queue[n].pop_front();
      beat[64*n +: 64] = block[n].data;
      if (block[n].control != block[0].control) begin
        fail("lanes of one beat disagree on control");
      end
    end
    beats_since_marker++;
    if (block[0].control) begin
      if (group_position != 0) begin
        fail("control beat inside a group");
        group_position = 0;
      end
      if (is_marker(block[0])) begin
        markers++;
        for (int n = 0; n < 16; n++) begin
          if (block[n].data[63:56] != 8'h4D || block[n].data[55:48] != 8'(n) ||
              block[n].data[47:32] != block[0].data[47:32] || block[n].data[31:0] != 0) begin
            fail($sformatf("marker on lane %0d wrong: %h", n, block[n].data));
          end
        end
        if (block[0].data[47:32] != last_marker + 16'd1 || beats_since_marker != MARKER_SPACING) begin
          fail($sformatf("marker %0d after %0d, %0d beats apart", block[0].data[47:32], last_marker,
                         beats_since_marker));
        end
        last_marker = block[0].data[47:32];
        beats_since_marker = 0;
      end else begin
        for (int n = 0; n < 16; n++) begin
          if (block[n].data != {8'h49, 56'h0}) begin
            fail($sformatf("idle on lane %0d wrong: %h", n, block[n].data));
          end
        end
      end
    end else begin
      case (group_position)
        0: begin
          slot_a[1023:0] = beat;
          group_position = 1;
        end
        1: begin
          slot_a[1535:1024] = beat[511:0];
          slot_b[511:0] = beat[1023:512];
          group_position = 2;
        end
        default: begin
          slot_b[1535:512] = beat;
          group_position = 0;
          if (slot_a[63]) begin
            decoded.push_back(slot_a);
          end
          if (slot_b[63]) begin
            decoded.push_back(slot_b);
          end
        end
      endcase
    end
    if (beats_since_marker > MARKER_SPACING) begin
      fail("RX marker missing");
    end
  endfunction

  always @(posedge rx_clk[0]) begin
    if (!aligned) begin
      hunt();
    end
    while (aligned && all_ready()) begin
      take_beat();
    end
  end

endmodule
