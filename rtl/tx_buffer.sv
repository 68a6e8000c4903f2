// Request FIFO from the core domain to the TX clock, one pass an entry.
module tx_buffer #(
  parameter int TABLES = 2
) (
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 tx_clk,
  input  logic                 tx_reset,
  input  logic                 scan_en,

  // CORE SIDE
  input  logic                 txq_write,
  input  logic [TABLES*64-1:0] txq_data,
  output logic                 txq_ready,
  output logic [3:0]           txq_used,
  output logic                 tx_fault,

  // TX SIDE
  output logic                 entry_valid,
  output logic [TABLES*64-1:0] entry_data,
  input  logic                 entry_take
);

  localparam int WIDTH = TABLES * 64;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Core side state
  logic [3:0] write_gray_q;
  logic       core_stop_q;       // frozen, asking the TX side to stop
  logic       core_release_q;    // cleared, waiting for the TX side to resume
  logic       ready_q;
  logic [3:0] used_q;
  logic       fault_q;

  // TX side state
  logic [3:0] read_gray_q;
  logic       tx_request_q;      // a TX reset asks the core side for a clear
  logic       tx_stop_q;         // stopped and cleared at the core side's request

  // SYNCHRONIZERS
  logic [3:0] read_gray_sync;
  logic       tx_request_sync;
  logic       tx_stop_sync;
  logic [3:0] write_gray_sync;
  logic       core_stop_sync;

  sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk (core_clk),
    .d   (read_gray_q),
    .q   (read_gray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_tx_request_sync (
    .clk (core_clk),
    .d   (tx_request_q),
    .q   (tx_request_sync)
  );

  sync_2ff #(.WIDTH(1)) u_tx_stop_sync (
    .clk (core_clk),
    .d   (tx_stop_q),
    .q   (tx_stop_sync)
  );

  sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk (tx_clk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_core_stop_sync (
    .clk (tx_clk),
    .d   (core_stop_q),
    .q   (core_stop_sync)
  );

  // ENTRIES
  logic [3:0]       write_pointer;
  logic [WIDTH-1:0] entry_q [8];
  logic             write;

  assign write_pointer = from_gray(write_gray_q);
  assign write         = txq_write & ready_q & ~core_reset;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write & (write_pointer[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= txq_data;
    end

    assign entry_q[e] = data_q;
  end

  // CORE POINTER AND PAIR CLEAR
  // A reset on either side never clears a pointer directly. The core side clears its write pointer only
  // while the TX side reports itself stopped, and the TX side clears its read pointer only while the core
  // side is stopped, so neither side ever samples a pointer that jumps.
  logic core_run;
  logic core_clear;
  logic core_resume;

  assign core_run    = ~core_stop_q & ~core_release_q;
  assign core_clear  = core_stop_q & tx_stop_sync;
  assign core_resume = core_clear & ~core_reset & ~tx_request_sync
                     & (write_gray_q == 4'd0) & (read_gray_sync == 4'd0);

  always_ff @(posedge core_clk) begin
    if (core_reset | ((core_run | core_release_q) & tx_request_sync)) begin
      core_stop_q    <= 1'b1;
      core_release_q <= 1'b0;
    end
    else if (core_resume) begin
      core_stop_q    <= 1'b0;
      core_release_q <= 1'b1;
    end
    else if (core_release_q & ~tx_stop_sync) begin
      core_release_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_gray_q <= 4'd0;
    end
    else if (write) begin
      write_gray_q <= to_gray(write_pointer + 4'd1);
    end
  end

  // ROOM AND FAULT
  // Ready looks at the read pointer as last synchronized, which only lags, so it never overstates room.
  logic [3:0] write_next;
  logic [3:0] used_next;

  assign write_next = write_pointer + {3'd0, write};
  assign used_next  = write_next - from_gray(read_gray_sync);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      used_q <= 4'd0;
      fault_q <= 1'b0;
    end
    else begin
      ready_q <= core_run & ~tx_request_sync & ~used_next[3];
      used_q <= used_next;
      fault_q <= ~core_stop_q & tx_request_sync;
    end
  end

  assign txq_ready = ready_q;
  assign txq_used  = used_q;
  assign tx_fault  = fault_q;

  // TX POINTER AND PAIR CLEAR
  logic [3:0] read_pointer;
  logic       tx_run;
  logic       take;

  assign read_pointer = from_gray(read_gray_q);
  assign tx_run       = ~tx_request_q & ~tx_stop_q & ~core_stop_sync;
  assign entry_valid  = tx_run & (read_gray_q != write_gray_sync);
  assign entry_data   = entry_q[read_pointer[2:0]];
  assign take         = entry_take & entry_valid;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      tx_request_q <= 1'b1;
    end
    else if (core_stop_sync) begin
      tx_request_q <= 1'b0;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (core_stop_sync) begin
      tx_stop_q <= 1'b1;
    end
    else if ((write_gray_sync == 4'd0) & (read_gray_q == 4'd0)) begin
      tx_stop_q <= 1'b0;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (core_stop_sync) begin
      read_gray_q <= 4'd0;
    end
    else if (take) begin
      read_gray_q <= to_gray(read_pointer + 4'd1);
    end
  end

  // CHECKS
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !$past(core_clear) |-> $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
  assert property (@(posedge tx_clk) disable iff (tx_reset !== 1'b0)
    !$past(core_stop_sync) |-> $countones(read_gray_q ^ $past(read_gray_q)) <= 1);
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    txq_write |-> txq_ready);
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    core_run |-> used_next <= 4'd8);

endmodule
