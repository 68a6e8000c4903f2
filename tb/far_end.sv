`timescale 1ns/1ps

module far_end (
  input  logic          tx_clk,
  input  logic          tx_rst_n,
  input  logic [127:0]  tx_data,
  input  logic [1:0]    tx_ctrl,
  output logic [15:0]   rx_clk,
  output logic [1023:0] rx_data,
  output logic [15:0]   rx_ctrl,
  output logic [1:0]    request_valid = 2'b00,
  output logic [39:0]   request_tag,        // lane 0 at 19:0
  output logic [63:0]   request_address     // lane 0 at 31:0
);

  import atcam_model::*;

  localparam real NOMINAL_NS = 1.2423903;    // 804.9 MHz
  localparam int  MARKER_SPACING = 2050;
  localparam int  HISTORY = 128;
  localparam real DRIVE_DELAY = 0.25;
  localparam bit [63:0] IDLE = {8'h49, 56'h0};

  typedef struct {
    bit [19:0] tag;
    bit [31:0] address;
    real       ready_time;
  } request_t;

  typedef struct {
    bit [19:0] tag;
    bit [31:0] address;
    real       time_ns;
  } arrival_t;

  typedef struct {
    bit [19:0] tag;
    real       time_ns;
    int        group;
    bit        slot_b;
  } departure_t;

  // SETTINGS
  real beat_period = NOMINAL_NS;
  real lane_phase [16] = '{default: 0.0};
  int  lane_skew [16] = '{default: 0};
  real latency_ns = 24.0;
  int  credit_limit = 64;
  int  pending_limit = 0;
  bit  running = 1'b0;
  real start_time = 0.0;

  // DIRECTED PLACEMENT
  // No bucket starts before hold_until. From bucket number pad_at on, pad_count empty slots go out
  // ahead of the next bucket. The bucket of context stale_context and table stale_table leaves with
  // the previous epoch, and the queue behind it is dropped.
  real hold_until = 0.0;
  int  pad_at = -1;
  int  pad_count = 0;
  int  stale_context = -1;
  int  stale_table = 0;
  int  stale_dropped = -1;

  // LOST RESPONSES
  // The next request of table lose_table is taken as if its valid bit were clear, and the next bucket
  // of table void_table leaves with the valid bit of its header clear. Each applies once.
  int  lose_table = -1;
  int  void_table = -1;
  int  requests_lost = 0;
  int  buckets_voided = 0;

  // LANE CLOCKS
  bit  lane_silent [16] = '{default: 1'b0};
  int  lane_edges [16] = '{default: 0};

  // RESULTS
  int  errors = 0;
  int  buckets_sent = 0;
  int  requests_received = 0;
  int  queue_peak = 0;
  bit  corrupt_next = 1'b0;
  slot_t sent_log [$];
  arrival_t arrivals [$];
  departure_t departures [$];

  request_t queue [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %t far end: %s", $realtime, message);
    end
  endfunction

  // SETUP
  // The first marker comes first_marker_ns after the start, so that a block just out of reset can
  // align on it.
  function automatic void start(int ppm, real latency, real first_marker_ns);
    beat_period = NOMINAL_NS / (1.0 + ppm * 1.0e-6);
    marker_phase = MARKER_SPACING - int'(first_marker_ns / beat_period);
    latency_ns = latency;
    for (int n = 0; n < 16; n++) begin
      lane_phase[n] = beat_period * (0.05 + 0.9 * ((n * 7) % 16) / 16.0);
    end
    start_time = $realtime + 1.0;
    running = 1'b1;
  endfunction

  function automatic void set_skew(int n, int blocks);
    lane_skew[n] = blocks;
  endfunction

  // A lower limit applies once the queue has emptied, because requests that the block sent under the
  // old limit may still be queued.
  function automatic void set_credit_limit(int limit);
    if (limit >= credit_limit || queue.size() == 0) begin
      credit_limit = limit;
      pending_limit = 0;
    end else begin
      pending_limit = limit;
    end
  endfunction

  // BEAT CLOCK
  logic beat_clk = 1'b0;

  initial begin
    real next_edge;
    wait (running);
    next_edge = start_time;
    forever begin
      #(next_edge - $realtime);
      beat_clk = 1'b1;
      next_edge = next_edge + beat_period / 2.0;
      #(next_edge - $realtime);
      beat_clk = 1'b0;
      next_edge = next_edge + beat_period / 2.0;
    end
  end

  // BEAT FORMER
  bit [1023:0] history_data [HISTORY];
  bit          history_ctrl [HISTORY];
  int          beat_count = 0;
  int          marker_phase = 0;
  int          group_position = 0;
  int          group_count = 0;
  bit [15:0]   marker_index = 16'h0;
  slot_t       slot_a;
  slot_t       slot_b;

  function automatic bit head_ready();
    return queue.size() != 0 && queue[0].ready_time <= $realtime && hold_until <= $realtime;
  endfunction

  // BEAT TIMES
  // Beat k is formed at the k-th rising edge of the beat clock, counting from 0.
  function automatic real beat_time(int k);
    return start_time + k * beat_period;
  endfunction

  function automatic int beat_now();
    return beat_count;
  endfunction

  function automatic int marker_position(int k);
    return (k + marker_phase) % MARKER_SPACING;
  endfunction

  function automatic int next_marker(int k);
    return k + (MARKER_SPACING - marker_position(k)) % MARKER_SPACING;
  endfunction

  function automatic slot_t next_slot();
    request_t   request;
    slot_t      slot;
    departure_t departure;
    if (!head_ready()) begin
      return '0;
    end
    if (pad_count > 0 && buckets_sent >= pad_at) begin
      pad_count--;
      return '0;
    end
    request = queue.pop_front();
    if (corrupt_next) begin
      request.tag = request.tag ^ 20'h01000;
      corrupt_next = 1'b0;
    end
    if (int'(request.tag[19:12]) == stale_context && int'(request.tag[11:10]) == stale_table) begin
      request.tag[9:8] = request.tag[9:8] - 2'd1;
      stale_context = -1;
      stale_dropped = queue.size();
      queue.delete();
    end
    slot = bucket_at(request.address);
    slot[63:0] = {1'b1, request.tag, 43'h0};
    if (int'(request.tag[11:10]) == void_table) begin
      slot[63] = 1'b0;
      void_table = -1;
      buckets_voided++;
    end else begin
      buckets_sent++;
      sent_log.push_back(slot);
      departure.tag = request.tag;
      departure.time_ns = $realtime;
      departure.group = group_count;
      departure.slot_b = group_position == 1;
      departures.push_back(departure);
    end
    if (pending_limit != 0 && queue.size() == 0) begin
      credit_limit = pending_limit;
      pending_limit = 0;
    end
    return slot;
  endfunction

  always @(posedge beat_clk) begin
    bit [1023:0] beat;
    bit          control;
    int          position;
    position = (beat_count + marker_phase) % MARKER_SPACING;
    control = 1'b0;
    if (position == 0) begin
      control = 1'b1;
      for (int n = 0; n < 16; n++) begin
        beat[64*n +: 64] = {8'h4D, 8'(n), marker_index, 32'h0};
      end
      marker_index = marker_index + 16'd1;
      group_position = 0;
    end else if (group_position == 1) begin
      slot_b = next_slot();
      beat = {slot_b[511:0], slot_a[1535:1024]};
      group_position = 2;
    end else if (group_position == 2) begin
      beat = slot_b[1535:512];
      group_position = 0;
    end else if (MARKER_SPACING - position >= 3 && head_ready()) begin
      group_count++;
      slot_a = next_slot();
      beat = slot_a[1023:0];
      group_position = 1;
    end else begin
      control = 1'b1;
      for (int n = 0; n < 16; n++) begin
        beat[64*n +: 64] = IDLE;
      end
    end
    history_data[beat_count % HISTORY] = beat;
    history_ctrl[beat_count % HISTORY] = control;
    beat_count++;
  end

  // RX LANES
  // Each lane clock runs at the far end's frequency with its own phase, and the lane sends the beat
  // that is its skew older than the newest. A silent lane's clock stops, and the lane resumes with the
  // block it would have sent next, so it falls behind by the edges it missed.
  for (genvar n = 0; n < 16; n++) begin : g_lane
    logic        clock = 1'b0;
    logic [63:0] block = IDLE;
    logic        control = 1'b1;

    initial begin
      real next_edge;
      wait (running);
      next_edge = start_time + lane_phase[n];
      forever begin
        #(next_edge - $realtime);
        clock = !lane_silent[n];
        next_edge = next_edge + beat_period / 2.0;
        #(next_edge - $realtime);
        clock = 1'b0;
        next_edge = next_edge + beat_period / 2.0;
      end
    end

    // Blocks change 250 ps after the lane clock, inside the valid window of the RX inputs.
    always @(posedge clock) begin
      int index;
      index = lane_edges[n] - 1 - lane_skew[n];
      lane_edges[n]++;
      #(DRIVE_DELAY);
      if (index < 0 || index >= beat_count) begin
        block = IDLE;
        control = 1'b1;
      end else begin
        block = history_data[index % HISTORY][64*n +: 64];
        control = history_ctrl[index % HISTORY];
      end
    end

    assign rx_clk[n] = clock;
    assign rx_data[64*n +: 64] = block;
    assign rx_ctrl[n] = control;
  end

  // TX RECEIVER
  // Decoding starts once the TX reset has acted, so nothing the lanes show before it is judged. Idles
  // are expected from the sixth TX edge of a reset, which leaves the lane two output stages. The block
  // presented from the third TX edge after the reset port rises, sampled at the fourth, must be a
  // marker with index 0 on both lanes.
  int        tx_reset_edges = 0;
  int        tx_release_edges = 0;
  bit        tx_ready = 1'b0;
  bit        tx_aligned = 1'b0;
  int        blocks_since_marker = 0;
  bit [15:0] last_marker = 16'h0;

  always @(posedge tx_clk) begin
    bit [63:0] lane_block [2];
    request_t  request;
    arrival_t  arrival;
    request_valid <= 2'b00;
    lane_block[0] = tx_data[63:0];
    lane_block[1] = tx_data[127:64];
    if (!tx_rst_n) begin
      tx_reset_edges++;
      tx_release_edges = 0;
      tx_aligned = 1'b0;
      if (tx_reset_edges >= 6) begin
        tx_ready = 1'b1;
        if (tx_ctrl !== 2'b11 || lane_block[0] !== IDLE || lane_block[1] !== IDLE) begin
          fail($sformatf("TX lanes not idle during TX reset: ctrl %b data %h", tx_ctrl, tx_data));
        end
      end
    end else if (tx_ready) begin
      tx_reset_edges = 0;
      tx_release_edges++;
      if (tx_release_edges == 4 && (tx_ctrl !== 2'b11 || lane_block[0] !== {8'h4D, 8'd0, 16'd0, 32'd0} ||
                                    lane_block[1] !== {8'h4D, 8'd1, 16'd0, 32'd0})) begin
        fail($sformatf("first TX block after the TX reset is not marker 0: ctrl %b data %h", tx_ctrl, tx_data));
      end
      if (tx_aligned) begin
        blocks_since_marker++;
      end
      if ($isunknown(tx_ctrl) || $isunknown(tx_data)) begin
        fail($sformatf("unknown on TX lanes: ctrl %b", tx_ctrl));
      end else if (tx_ctrl == 2'b11) begin
        if (lane_block[0][63:56] == 8'h4D && lane_block[1][63:56] == 8'h4D) begin
          if (lane_block[0][55:48] != 8'd0 || lane_block[1][55:48] != 8'd1) begin
            fail($sformatf("TX marker lane numbers %h %h", lane_block[0][55:48], lane_block[1][55:48]));
          end
          if (lane_block[0][47:32] != lane_block[1][47:32] || lane_block[0][31:0] != 0 ||
              lane_block[1][31:0] != 0) begin
            fail($sformatf("TX markers disagree: %h %h", lane_block[0], lane_block[1]));
          end
          if (tx_aligned) begin
            if (lane_block[0][47:32] != last_marker + 16'd1) begin
              fail($sformatf("TX marker index %0d after %0d", lane_block[0][47:32], last_marker));
            end
            if (blocks_since_marker != MARKER_SPACING) begin
              fail($sformatf("TX marker %0d blocks after the previous one", blocks_since_marker));
            end
          end
          tx_aligned = 1'b1;
          last_marker = lane_block[0][47:32];
          blocks_since_marker = 0;
        end else if (lane_block[0] != IDLE || lane_block[1] != IDLE) begin
          fail($sformatf("TX control beat is neither marker nor idle: %h", tx_data));
        end
      end else if (tx_ctrl == 2'b00) begin
        for (int l = 0; l < 2; l++) begin
          if (lane_block[l][63]) begin
            if (!tx_aligned) begin
              fail("request before the first TX marker");
            end
            if (lane_block[l][42:32] != 0) begin
              fail($sformatf("request bits 42:32 not zero: %h", lane_block[l]));
            end
            request.tag = lane_block[l][62:43];
            request.address = lane_block[l][31:0];
            request.ready_time = $realtime + latency_ns;
            if (int'(request.tag[11:10]) == lose_table) begin
              lose_table = -1;
              requests_lost++;
            end else begin
              queue.push_back(request);
            end
            requests_received++;
            arrival.tag = request.tag;
            arrival.address = request.address;
            arrival.time_ns = $realtime;
            arrivals.push_back(arrival);
            if (queue.size() > queue_peak) begin
              queue_peak = queue.size();
            end
            if (queue.size() > credit_limit) begin
              fail($sformatf("far-end queue holds %0d requests, credit limit %0d", queue.size(), credit_limit));
            end
            request_valid[l] <= 1'b1;
            request_tag[20*l +: 20] <= request.tag;
            request_address[32*l +: 32] <= request.address;
          end
        end
      end else begin
        fail($sformatf("TX lanes mix control and data: ctrl %b", tx_ctrl));
      end
      if (tx_aligned && blocks_since_marker > MARKER_SPACING) begin
        fail("TX marker missing");
        tx_aligned = 1'b0;
      end
    end
  end

endmodule
