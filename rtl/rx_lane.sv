// One RX lane: input registers, elastic buffer and the core side of its pointer pair.
module rx_lane #(
  parameter int LANE = 0
) (
  // LANE CLOCK SIDE
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic [63:0] rx_data,
  input  logic        rx_ctrl,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        hunt,           // read alone until a marker is at the head
  input  logic        skip,           // drop the parked marker and hunt on
  input  logic        read,           // lockstep read
  output logic [63:0] head_data,      // lane output register
  output logic        head_ctrl,
  output logic        parked,         // own marker at the head while hunting
  output logic        ready,          // two blocks wait, enough for a read decided a cycle ahead
  output logic        fault,          // overflow or lane reset seen
  input  logic        status_clear,
  output logic [6:0]  high_water,
  output logic        overflow
);

  localparam logic [7:0] MARKER = 8'h4D;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [63:0] block_data_q;
  logic        block_ctrl_q;
  logic [6:0]  write_gray_q;
  logic [6:0]  read_gray_rx;
  logic        clear_request_rx;
  logic        clear_ack_q;
  logic        overflow_toggle_q;
  logic [63:0] ctrl_column_q;
  logic [6:0]  write_pointer_q;
  logic        write_stopped;
  logic        full;
  logic        write_block;
  logic        drop_block;
  logic        read_block;
  logic [6:0]  read_pointer_q;
  logic [63:0] buffer_data;
  logic [6:0]  write_gray_core;
  logic        rx_reset_core;
  logic        clear_ack_core;
  logic        overflow_toggle_core;
  logic        clear_request_q;
  logic        stop_cause;
  logic        running;
  logic        pair_clear;
  logic        lane_stop;
  logic [6:0]  read_gray_q;
  logic [6:0]  shown_gray_q;           // read pointer as the lane side sees it
  logic [6:0]  next_read_gray_q;       // read pointer plus one
  logic [6:0]  second_read_gray_q;     // read pointer plus two
  logic        entry_at_next;
  logic        entry_at_second;
  logic        entry_at_pointer;
  logic        ready_q;
  logic        buffer_valid_q;
  logic        buffer_ctrl_q;
  logic        own_marker;
  logic        marker_seen;
  logic        park;
  logic        rewind;
  logic        parked_q;
  logic        available_q;
  logic        overflow_toggle_seen_q;
  logic        overflow_event;
  logic        fault_q;
  logic [6:0]  write_pointer_core_q;
  logic [6:0]  occupancy_q;
  logic [6:0]  high_water_q;
  logic        overflow_q;
  logic        head_clk;
  logic [63:0] head_data_q;
  logic        head_ctrl_q;

  // ---------------------------------------------------------------------------------------------
  // LANE CLOCK DOMAIN
  // ---------------------------------------------------------------------------------------------

  // INPUT REGISTERS
  always_ff @(posedge rx_clk) begin
    block_data_q <= rx_data;
    block_ctrl_q <= rx_ctrl;
  end

  // CROSSINGS FROM THE CORE
  sync_2ff #(.WIDTH(7)) u_read_gray_sync (
    .clk (rx_clk),
    .d   (shown_gray_q),
    .q   (read_gray_rx)
  );

  sync_2ff u_clear_request_sync (
    .clk (rx_clk),
    .d   (clear_request_q),
    .q   (clear_request_rx)
  );

  // PAIR CLEAR, LANE SIDE
  // The acknowledge stays low through a lane reset, so the core clears its half only once the lane
  // has left reset and can no longer write.
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      clear_ack_q <= 1'b0;
    end
    else begin
      clear_ack_q <= clear_request_rx;
    end
  end

  assign write_stopped = rx_reset | clear_request_rx | clear_ack_q;

  // WRITE POINTER
  assign full = write_gray_q == {~read_gray_rx[6:5], read_gray_rx[4:0]};
  assign write_block = !write_stopped && !full;
  assign drop_block = !write_stopped && full;

  always_ff @(posedge rx_clk) begin
    if (clear_request_rx) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end
    else if (write_block) begin
      write_pointer_q <= write_pointer_q + 7'd1;
      write_gray_q <= to_gray(write_pointer_q + 7'd1);
    end
  end

  // OVERFLOW
  // The toggle changes with every dropped block, and the core takes any change as an overflow.
  always_ff @(posedge rx_clk) begin
    if (clear_request_rx) begin
      overflow_toggle_q <= 1'b0;
    end
    else if (drop_block) begin
      overflow_toggle_q <= ~overflow_toggle_q;
    end
  end

  // CONTROL FLAG COLUMN
  always_ff @(posedge rx_clk) begin
    if (write_block) begin
      ctrl_column_q[write_pointer_q[5:0]] <= block_ctrl_q;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ELASTIC BUFFER
  // ---------------------------------------------------------------------------------------------

  sram_64x64 u_buffer (
    .write_clk   (rx_clk),
    .write_reset (rx_reset),
    .write       (write_block),
    .write_addr  (write_pointer_q[5:0]),
    .write_data  (block_data_q),
    .read_clk    (core_clk),
    .read_reset  (core_reset),
    .read        (read_block),
    .read_addr   (read_pointer_q[5:0]),
    .read_data   (buffer_data)
  );

  // ---------------------------------------------------------------------------------------------
  // CORE CLOCK DOMAIN
  // ---------------------------------------------------------------------------------------------

  // CROSSINGS FROM THE LANE
  sync_2ff #(.WIDTH(7)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_core)
  );

  sync_2ff u_rx_reset_sync (
    .clk (core_clk),
    .d   (rx_reset),
    .q   (rx_reset_core)
  );

  sync_2ff u_clear_ack_sync (
    .clk (core_clk),
    .d   (clear_ack_q),
    .q   (clear_ack_core)
  );

  sync_2ff u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle_q),
    .q   (overflow_toggle_core)
  );

  // PAIR CLEAR, CORE SIDE
  // A four-phase handshake clears both pointers while both sides stand still. The request rises
  // only while the acknowledge is low. A core reset that comes and goes before the last handshake
  // has ended needs none of its own, since that handshake has just cleared the pair, and a lane
  // reset pulls the acknowledge low at once.
  assign stop_cause = core_reset | rx_reset_core;

  always_ff @(posedge core_clk) begin
    if (clear_request_q) begin
      if (clear_ack_core && !core_reset && !rx_reset_core) begin
        clear_request_q <= 1'b0;
      end
    end
    else if (stop_cause && !clear_ack_core) begin
      clear_request_q <= 1'b1;
    end
  end

  // A core reset stops reads through the request a cycle later, which keeps the wide reset net off
  // the read decision. Whatever is read in that cycle is thrown away with the rest.
  assign running = !clear_request_q && !clear_ack_core && !rx_reset_core;
  assign pair_clear = clear_request_q && clear_ack_core;
  assign lane_stop = !clear_request_q && !clear_ack_core && stop_cause && !core_reset;

  // READ DECISION
  // A hunting lane reads on while its last block is checked for a marker, so it reads one block
  // too many when it parks. That block is given back by stepping the read pointer back one, and
  // the lane side is never shown the step forward, so the block cannot be overwritten meanwhile.
  assign own_marker = buffer_ctrl_q && buffer_data[63:56] == MARKER && buffer_data[55:48] == 8'(LANE);
  assign marker_seen = hunt && buffer_valid_q && !parked_q && own_marker;
  assign park = running && marker_seen && !skip && !overflow_event;
  assign read_block = running && (hunt ? (!parked_q && available_q) : read);
  assign rewind = parked_q && buffer_valid_q;

  // READ POINTER
  always_ff @(posedge core_clk) begin
    if (pair_clear) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      next_read_gray_q <= to_gray(7'd1);
      second_read_gray_q <= to_gray(7'd2);
    end
    else if (rewind) begin
      read_pointer_q <= read_pointer_q - 7'd1;
      read_gray_q <= to_gray(read_pointer_q - 7'd1);
      next_read_gray_q <= read_gray_q;
      second_read_gray_q <= next_read_gray_q;
    end
    else if (read_block) begin
      read_pointer_q <= read_pointer_q + 7'd1;
      read_gray_q <= next_read_gray_q;
      next_read_gray_q <= second_read_gray_q;
      second_read_gray_q <= to_gray(read_pointer_q + 7'd3);
    end
  end

  // BLOCKS WAITING
  // Both outcomes are formed before the late read decision picks one. The deskew's lockstep read
  // arrives a cycle after it was decided, so it is offered only with two blocks waiting.
  assign entry_at_pointer = running && read_gray_q != write_gray_core;
  assign entry_at_next = running && next_read_gray_q != write_gray_core;
  assign entry_at_second = running && second_read_gray_q != write_gray_core;

  always_ff @(posedge core_clk) begin
    if (pair_clear) begin
      shown_gray_q <= '0;
    end
    else if (read_block && !park) begin
      shown_gray_q <= next_read_gray_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_block) begin
      available_q <= entry_at_next;
      ready_q <= entry_at_next && entry_at_second;
    end
    else begin
      available_q <= entry_at_pointer;
      ready_q <= entry_at_pointer && entry_at_next;
    end
  end

  // BUFFER OUTPUT AND FLAG
  // The flag entry is read only below the synchronized write pointer, so it is stable here.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      buffer_valid_q <= 1'b0;
    end
    else begin
      buffer_valid_q <= read_block;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_block) begin
      buffer_ctrl_q <= ctrl_column_q[read_pointer_q[5:0]];
    end
  end

  // MARKER HUNT
  // A parked lane that overflows has lost blocks behind its marker, so it hunts for the next one.
  always_ff @(posedge core_clk) begin
    if (park) begin
      parked_q <= 1'b1;
    end
    else if (!running || !hunt || skip || overflow_event) begin
      parked_q <= 1'b0;
    end
  end

  // LANE OUTPUT REGISTER
  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      ((buffer_valid_q & !parked_q) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= buffer_data;
    head_ctrl_q <= buffer_ctrl_q;
  end

  // OVERFLOW AND LANE RESET
  // Toggles are followed while the pair is held, so the clear of both ends raises no event.
  always_ff @(posedge core_clk) begin
    overflow_toggle_seen_q <= overflow_toggle_core;
  end

  assign overflow_event = running && (overflow_toggle_core ^ overflow_toggle_seen_q);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fault_q <= 1'b0;
    end
    else begin
      fault_q <= overflow_event || lane_stop;
    end
  end

  // LANE STATUS
  always_ff @(posedge core_clk) begin
    write_pointer_core_q <= from_gray(write_gray_core);
  end

  always_ff @(posedge core_clk) begin
    occupancy_q <= write_pointer_core_q - read_pointer_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || status_clear) begin
      high_water_q <= '0;
    end
    else if (running && occupancy_q > high_water_q) begin
      high_water_q <= occupancy_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (overflow_event) begin
      overflow_q <= 1'b1;
    end
    else if (core_reset || status_clear) begin
      overflow_q <= 1'b0;
    end
  end

  assign head_data = head_data_q;
  assign head_ctrl = head_ctrl_q;
  assign parked = parked_q;
  assign ready = ready_q;
  assign fault = fault_q;
  assign high_water = high_water_q;
  assign overflow = overflow_q;

  // ---------------------------------------------------------------------------------------------
  // ASSERTIONS
  // ---------------------------------------------------------------------------------------------

  // Each pointer moves at most one Gray step a clock, except when the pair is cleared with both
  // sides stopped. The checks start once the binary and Gray copies agree, which a random power-up
  // state need not satisfy before the first clear. Every check is off while its domain's reset is
  // unknown or asserted.
  write_gray_step: assert property (@(posedge rx_clk) disable iff (rx_reset !== 1'b0)
    !$past(clear_request_rx) && $past(write_gray_q == to_gray(write_pointer_q))
    |-> $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
  read_gray_step: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !$past(pair_clear) && $past(shown_gray_q == to_gray(read_pointer_q) || rewind)
    |-> $countones(shown_gray_q ^ $past(shown_gray_q)) <= 1);

  // Reads only below the synchronized write pointer, writes only below the synchronized read
  // pointer.
  read_when_available: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    read_block |-> available_q);
  lockstep_read_when_available: assert property (@(posedge core_clk)
    disable iff (core_reset !== 1'b0) (read && !hunt && running) |-> available_q);
  no_write_when_full: assert property (@(posedge rx_clk) disable iff (rx_reset !== 1'b0)
    write_block |-> !full);
  rewind_alone: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    rewind |-> !read_block);
  occupancy_in_range: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    running && $past(running) |-> occupancy_q <= 7'd64);

endmodule
