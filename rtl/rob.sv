// Reorder buffer: results held by slot and returned in acceptance order.
module rob (
  input  logic          clk,
  input  logic          core_reset,

  // COMPLETION
  input  logic          completion_valid,
  input  logic [7:0]    completion_slot,
  input  logic [15:0]   completion_tag,
  input  logic          completion_hit,
  input  logic [23:0]   completion_result,
  input  logic [15:0]   completion_priority,

  // LINK DOWN
  input  logic          link_down,
  input  logic          accept,
  output logic          tag_read_request,
  output logic [7:0]    tag_read_slot,
  input  logic          tag_read_grant,
  input  logic [15:0]   tag_read_data,

  // RESULT PORT
  output logic          res_valid,
  input  logic          res_ready,
  output logic [15:0]   res_tag,
  output logic          res_hit,
  output logic          res_error,
  output logic [23:0]   res_result,
  output logic [15:0]   res_priority,
  output logic          result_taken
);

  // Store word: tag, hit, result and priority.
  localparam int WORD_HIT = 16;
  localparam int WORD_RESULT = 17;
  localparam int WORD_PRIORITY = 41;

  logic [255:0] done;
  logic [7:0]   retire_count;
  logic [8:0]   outstanding;
  logic [8:0]   outstanding_next;
  logic [8:0]   error_count;
  logic [7:0]   retire_slot;
  logic         read_pending;
  logic         read_error;
  logic         store_read;
  logic         error_retire;
  logic         retire;
  logic         room;
  logic [63:0]  store_rdata;

  assign retire_slot = retire_count;

  // RESULT REGISTERS
  // The output register and one spare entry, so that a read is issued only when its data has room
  // and res_ready stays off the macro's enable path.
  logic        out_valid;
  logic        spare_valid;
  logic [56:0] out_word;
  logic [56:0] spare_word;
  logic [56:0] arriving_word;
  logic        out_take;

  assign room = ~read_pending & ~(out_valid & spare_valid);
  assign out_take = out_valid & res_ready;

  // RETIREMENT
  // A slot that is not done is retired as an error only while the last link down's count lasts, and
  // never in the cycle of its own completion write.
  assign store_read = room & done[retire_slot] & ~completion_valid;
  assign tag_read_request = room & ~done[retire_slot] & (error_count != 9'd0)
                          & ~(completion_valid & (completion_slot == retire_slot));
  assign tag_read_slot = retire_slot;
  assign error_retire = tag_read_request & tag_read_grant;
  assign retire = store_read | error_retire;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done <= '0;
    end
    else begin
      for (int s = 0; s < 256; s++) begin
        if (completion_valid && completion_slot == 8'(s)) begin
          done[s] <= 1'b1;
        end
        else if (store_read && retire_slot == 8'(s)) begin
          done[s] <= 1'b0;
        end
      end
    end
  end

  // Lookups accepted and not yet retired; on a link down all of them that are not done will end
  // with an error.
  always_comb begin
    outstanding_next = outstanding;
    if (accept && !retire) begin
      outstanding_next = outstanding + 9'd1;
    end
    else if (!accept && retire) begin
      outstanding_next = outstanding - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      retire_count <= 8'd0;
      outstanding <= 9'd0;
      error_count <= 9'd0;
      read_pending <= 1'b0;
      read_error <= 1'b0;
    end
    else begin
      if (retire) begin
        retire_count <= retire_count + 8'd1;
      end
      outstanding <= outstanding_next;
      if (link_down) begin
        error_count <= outstanding_next;
      end
      else if (retire && error_count != 9'd0) begin
        error_count <= error_count - 9'd1;
      end
      read_pending <= retire;
      read_error <= error_retire;
    end
  end

  // STORE
  sram_256x64 u_store (
    .clk    (clk),
    .enable (completion_valid | store_read),
    .write  (completion_valid),
    .addr   (completion_valid ? completion_slot : retire_slot),
    .wdata  ({7'd0, completion_priority, completion_result, completion_hit, completion_tag}),
    .rdata  (store_rdata)
  );

  // OUTPUT
  assign arriving_word = read_error ? {16'd0, 24'd0, 1'b0, tag_read_data} : store_rdata[56:0];

  logic out_error;
  logic spare_error;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (out_take) begin
      out_valid <= spare_valid | read_pending;
      spare_valid <= 1'b0;
    end
    else begin
      out_valid <= out_valid | read_pending;
      spare_valid <= spare_valid | (out_valid & read_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (out_take || !out_valid) begin
      out_word <= spare_valid ? spare_word : arriving_word;
      out_error <= spare_valid ? spare_error : read_error;
    end
    if (read_pending && out_valid && !out_take) begin
      spare_word <= arriving_word;
      spare_error <= read_error;
    end
  end

  assign res_valid = out_valid & ~core_reset;
  assign res_tag = out_word[15:0];
  // The flags are qualified by res_valid, because the output word follows the macro's read data,
  // which is unknown until the first retirement.
  assign res_hit = res_valid & out_word[WORD_HIT];
  assign res_result = out_word[WORD_RESULT +: 24];
  assign res_priority = out_word[WORD_PRIORITY +: 16];
  assign res_error = res_valid & out_error;
  assign result_taken = res_valid & res_ready;

  // CHECKS
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(completion_valid && store_read));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    completion_valid |-> !done[completion_slot]);
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    read_pending |-> !(out_valid && spare_valid));

endmodule
