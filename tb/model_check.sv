`timescale 1ns/1ps

module model_check;

  import atcam_model::*;

  int errors = 0;
  bit done = 1'b0;

  function automatic void expect_equal(string name, bit [63:0] seen, bit [63:0] wanted);
    if (seen != wanted) begin
      errors++;
      $display("ERROR model check %s: %h, expected %h", name, seen, wanted);
    end
  endfunction

  function automatic descriptor_t descriptor(key_t mask, bit [31:0] seed0, bit [31:0] seed1);
    descriptor_t d;
    d = '0;
    d[159:0] = mask;
    d[191:160] = seed0;
    d[223:192] = seed1;
    return d;
  endfunction

  function automatic key_t words(bit [31:0] w4, bit [31:0] w3, bit [31:0] w2, bit [31:0] w1, bit [31:0] w0);
    return {w4, w3, w2, w1, w0};
  endfunction

  // HAND-WORKED CASES
  // Addresses were worked out by hand and with an independent script from the bucket address rule.
  function automatic void check_hash();
    key_t key;
    key = words(32'hFFFFFFFF, 32'h0, 32'h12345678, 32'h80000000, 32'h00000001);
    expect_equal("hash of word 0 = 1", bucket_address(words(0, 0, 0, 0, 1), descriptor('1, 0, 0), 0, 32'h100, 5'd4),
                 32'h101);
    expect_equal("hash with seed", bucket_address(key, descriptor('1, 32'hDEADBEEF, 0), 0, 32'h100, 5'd4), 32'h101);
    expect_equal("hash with mask and wrap", bucket_address(key, descriptor({{128{1'b1}}, 32'h0}, 32'hDEADBEEF, 0),
                                                           0, 32'hFFFFFFF0, 5'd31), 32'h3BE0BBD0);
    expect_equal("hash of table 1", bucket_address(key, descriptor('1, 32'h5, 32'h0), 1, 32'h20000, 5'd6), 32'h2001F);
    expect_equal("size code 0", bucket_address(key, descriptor('1, 32'h5, 32'h0), 1, 32'h20000, 5'd0), 32'h20000);
  endfunction

  // Entry 0 and entry 1 tie at priority 3, entry 2 is invalid with priority 9, entry 3 matches
  // through a partial mask at priority 2. Entry 0 wins. A second bucket with a priority 3 hit loses
  // the tie to the first, and a third with priority 4 wins.
  function automatic void check_compare();
    slot_t    slot;
    slot_t    other;
    key_t     key;
    key_t     partial;
    outcome_t best;
    key = words(32'hA, 32'hB, 32'hC, 32'hD, 32'hE);
    partial = {32'hFFFFFFFF, 96'h0, 32'h0000000F};
    slot = '0;
    slot[64 + 368*0 +: 368] = make_entry(key, '1, 24'h111, 16'd3, 1'b1);
    slot[64 + 368*1 +: 368] = make_entry(key, '1, 24'h222, 16'd3, 1'b1);
    slot[64 + 368*2 +: 368] = make_entry(key, '1, 24'h333, 16'd9, 1'b0);
    slot[64 + 368*3 +: 368] = make_entry(words(32'hA, 0, 0, 0, 32'h1234567E), partial, 24'h444, 16'd2, 1'b1);
    best = bucket_best(key, slot);
    expect_equal("tie goes to the lower entry", {best.hit, best.result, best.rank}, {1'b1, 24'h111, 16'd3});

    slot[64 + 368*0 +: 368] = make_entry(key ^ 160'h1, '1, 24'h111, 16'd3, 1'b1);
    slot[64 + 368*1 +: 368] = make_entry(key ^ 160'h1, {159'h0, 1'b1} ^ '1, 24'h222, 16'd1, 1'b1);
    best = bucket_best(key, slot);
    expect_equal("partial masks", {best.hit, best.result, best.rank}, {1'b1, 24'h444, 16'd2});

    slot[64 + 368*3 +: 368] = make_entry(words(32'hB, 0, 0, 0, 32'hE), partial, 24'h444, 16'd2, 1'b1);
    best = bucket_best(key, slot);
    expect_equal("value bit differs", {best.hit, best.result, best.rank}, {1'b1, 24'h222, 16'd1});

    other = '0;
    other[64 + 368*2 +: 368] = make_entry(key, '1, 24'h555, 16'd1, 1'b1);
    best = merge(bucket_best(key, other), bucket_best(key, slot));
    expect_equal("earlier bucket wins a tie", {best.hit, best.result, best.rank}, {1'b1, 24'h555, 16'd1});
    other[64 + 368*2 +: 368] = make_entry(key, '0, 24'h666, 16'd0, 1'b1);
    best = merge(bucket_best(key, other), bucket_best(key, slot));
    expect_equal("higher priority replaces", {best.hit, best.result, best.rank}, {1'b1, 24'h222, 16'd1});
    best = bucket_best(key ^ {160{1'b1}}, '0);
    expect_equal("empty bucket misses", {best.hit, best.result, best.rank}, '0);
  endfunction

  // Profile 9 has three passes with stop-on-hit. The key misses in pass 0, hits at priority 2 in
  // pass 1 and would hit at priority 7 in pass 2, so the lookup stops after two passes with the
  // pass 1 entry. Without stop-on-hit it takes all three and the pass 2 entry.
  function automatic void check_escalation();
    key_t        key;
    descriptor_t d [3];
    bit [31:0]   address;
    verdict_t    verdict;
    verdict_t    verdicts [$];
    int          saved_tables;

    saved_tables = tables;
    tables = 1;
    table_base[0] = 32'h7000;
    table_size[0] = 5'd3;
    key = words(32'h1, 32'h2, 32'h3, 32'h4, 32'h5);
    for (int p = 0; p < 3; p++) begin
      d[p] = descriptor('1, 32'h100 * p + 32'h9, 0);
      descriptor_history[{6'd9, 2'(p)}].push_back('{event_index: 0, value: d[p]});
    end
    profile_history[9].push_back('{event_index: 0, value: 3'b110});
    for (int a = 32'h7000; a < 32'h7008; a++) begin
      bucket_store[a] = '0;
    end
    address = bucket_address(key, d[1], 0, 32'h7000, 5'd3);
    place_entry(address, 2, make_entry(key, '1, 24'hABC, 16'd2, 1'b1));
    address = bucket_address(key, d[2], 0, 32'h7000, 5'd3);
    if (address != bucket_address(key, d[1], 0, 32'h7000, 5'd3)) begin
      place_entry(address, 0, make_entry(key, '1, 24'hDEF, 16'd7, 1'b1));
    end
    verdict = lookup_now(key, 6'd9);
    expect_equal("stop on hit", {verdict.outcome, verdict.passes}, {1'b1, 24'hABC, 16'd2, 3'd2});

    profile_history[9].push_back('{event_index: 1, value: 3'b010});
    events_sent = 1;
    verdict = lookup_now(key, 6'd9);
    if (address != bucket_address(key, d[1], 0, 32'h7000, 5'd3)) begin
      expect_equal("all passes", {verdict.outcome, verdict.passes}, {1'b1, 24'hDEF, 16'd7, 3'd3});
    end

    lookup_verdicts(key, 6'd9, 0, 1, verdicts);
    expect_equal("verdicts across a profile write", verdicts.size(), 2);

    for (int a = 32'h7000; a < 32'h7008; a++) begin
      bucket_store.delete(a);
    end
    tables = saved_tables;
  endfunction

  initial begin
    reset_shadow();
    check_hash();
    check_compare();
    check_escalation();
    reset_shadow();
    done = 1'b1;
  end

endmodule
