`timescale 1ns/1ps

module lookup_source (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         lkp_valid,
  input  logic         lkp_ready,
  output logic [159:0] lkp_key,
  output logic [5:0]   lkp_profile,
  output logic [15:0]  lkp_tag
);

  import atcam_model::*;

  localparam int POOL_KEYS = 64;

  bit        offering = 1'b0;
  int        offer_percent = 100;
  int        pool_percent = 75;
  bit [5:0]  profiles [$];
  bit [63:0] state = 64'h5EED0001;
  bit        held = 1'b0;
  int        offered = 0;
  key_t      directed_key [$];
  bit [5:0]  directed_profile [$];

  initial begin
    lkp_valid = 1'b0;
    lkp_key = '0;
    lkp_profile = '0;
    lkp_tag = '0;
  end

  // KEYS
  // Pool keys come in families of four that differ only in bits 1:0, so masks that ignore those bits
  // and pass masks that leave out word 0 make the members meet in one bucket.
  function automatic key_t pool_key(int i);
    key_t key;
    key = key_from(64'h0F0F0000 + 64'(i / 4));
    key[1:0] = 2'(i % 4);
    return key;
  endfunction

  function automatic key_t next_key();
    bit [63:0] r;
    key_t      key;
    state = step(state);
    r = mix64(state);
    if (int'(r[15:0]) % 100 < pool_percent) begin
      return pool_key(int'(r[31:16]) % POOL_KEYS);
    end
    if (r[8]) begin
      key = pool_key(int'(r[31:16]) % POOL_KEYS);
      key[31:0] = r[63:32];
      return key;
    end
    return key_from(r);
  endfunction

  // Directed lookups go ahead of the random ones, in order, from the next core edge on.
  function automatic void queue_lookup(key_t key, bit [5:0] profile);
    directed_key.push_back(key);
    directed_profile.push_back(profile);
  endfunction

  // PORT
  // The source withdraws its offer while the core is in reset and never otherwise before the transfer.
  // Inputs change 100 ps after the edge, inside the port's input budget, so that registers on gated
  // clocks, which see the edge a delta later, still take the old values.
  localparam real DRIVE_DELAY = 0.1;

  always @(posedge core_clk) begin
    bit [63:0] r;
    key_t      key;
    bit [5:0]  profile;
    int        choice;
    bit        offer;
    bit        withdraw;
    offer = 1'b0;
    withdraw = 1'b0;
    if (!core_rst_n) begin
      held = 1'b0;
      withdraw = 1'b1;
    end else begin
      if (lkp_valid && lkp_ready) begin
        held = 1'b0;
      end
      if (!held && directed_key.size() != 0) begin
        held = 1'b1;
        offered++;
        offer = 1'b1;
        key = directed_key.pop_front();
        profile = directed_profile.pop_front();
      end else if (!held) begin
        state = step(state);
        r = mix64(state);
        if (offering && profiles.size() != 0 && int'(r[15:0]) % 100 < offer_percent) begin
          held = 1'b1;
          offered++;
          offer = 1'b1;
          key = next_key();
          choice = int'(r[31:16]) % profiles.size();
          profile = profiles[choice];
        end else begin
          withdraw = 1'b1;
        end
      end
    end
    #(DRIVE_DELAY);
    if (offer) begin
      lkp_valid = 1'b1;
      lkp_key = key;
      lkp_profile = profile;
      lkp_tag = 16'(offered * 40503);
    end else if (withdraw) begin
      lkp_valid = 1'b0;
    end
  end

endmodule
