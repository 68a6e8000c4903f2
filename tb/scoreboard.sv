`timescale 1ns/1ps

module scoreboard (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lkp_valid,
  input  logic         lkp_ready,
  input  logic [159:0] lkp_key,
  input  logic [5:0]   lkp_profile,
  input  logic [15:0]  lkp_tag,
  input  logic         res_valid,
  input  logic         res_ready,
  input  logic [15:0]  res_tag,
  input  logic         res_hit,
  input  logic         res_error,
  input  logic [23:0]  res_result,
  input  logic [15:0]  res_priority,
  input  logic         tx_clk,
  input  logic [1:0]   request_valid,
  input  logic [39:0]  request_tag,
  input  logic [63:0]  request_address
);

  import atcam_model::*;

  localparam real VISIBLE_AFTER_NS = 50.0;
  localparam real RECOVERY_GAP_NS = 500.0;

  // LOOKUP RECORDS
  localparam int ACTIVE = 0;
  localparam int DONE = 1;
  localparam int ENDED_BY_ERROR = 2;
  localparam int ABORTED = 3;

  typedef struct {
    key_t      key;
    bit [5:0]  profile;
    bit [15:0] tag;
    real       accept_time;
    int        first_event;
    int        next_pass;
    int        next_table;
    bit [1:0]  epoch;
    int        status;
  } record_t;

  typedef struct {
    real start;
    real drain_ns;
    real recovery;
    bit  recovered;
    int  errors;
  } window_t;

  record_t store [int];
  int      order [$];
  int      context_owner [256] = '{default: -1};
  int      serial = 0;
  int      accepted = 0;                // acceptance number since the last core reset

  // COUNTS
  int errors = 0;
  int inflight = 0;
  int results = 0;
  int accepted_since_clear = 0;
  int results_since_clear = 0;
  int buckets_since_clear = 0;
  int error_results = 0;
  int hits = 0;
  int misses = 0;
  int early_stops = 0;
  int full_escalations = 0;
  int later_pass_hits = 0;
  int verdict_choices = 0;
  int stale_requests = 0;
  int requests_checked = 0;
  int passes_seen [5] = '{default: 0};

  // STATE
  bit      quiet = 1'b1;                // lkp_ready and res_valid must stay low
  bit      reset_acted = 1'b0;
  int      reset_edges = 0;
  bit      hold_pending = 1'b0;
  bit      accepted_last = 1'b0;
  bit [57:0] held_result = '0;
  real     last_accept_time = 0.0;
  real     event_done_time [$];
  int      events_visible = 0;
  window_t windows [$];
  int      last_context = -1;
  int      last_pass = 0;
  int      last_table = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %t scoreboard: %s", $realtime, message);
    end
  endfunction

  // BENCH CALLS
  function automatic void event_done();
    event_done_time.push_back($realtime);
  endfunction

  function automatic void enable_sent();
    quiet = 1'b0;
  endfunction

  function automatic void counters_cleared();
    accepted_since_clear = 0;
    results_since_clear = 0;
    buckets_since_clear = 0;
  endfunction

  function automatic void disruption_begin(real drain_ns);
    window_t window;
    window.start = $realtime;
    window.drain_ns = drain_ns;
    window.recovery = 0.0;
    window.recovered = 1'b0;
    window.errors = 0;
    windows.push_back(window);
  endfunction

  function automatic bit recovered();
    return windows.size() != 0 && windows[windows.size() - 1].recovered;
  endfunction

  function automatic bit ended_by_error(int id);
    return store.exists(id) && store[id].status == ENDED_BY_ERROR;
  endfunction

  function automatic bit returned_result(int id);
    return store.exists(id) && store[id].status == DONE;
  endfunction

  function automatic real accept_time(int id);
    return store.exists(id) ? store[id].accept_time : -1.0;
  endfunction

  function automatic void final_checks();
    foreach (windows[i]) begin
      if (!windows[i].recovered) begin
        fail($sformatf("no pause in acceptance after the disruption at %0.1f ns", windows[i].start));
      end else if (windows[i].errors == 0) begin
        fail($sformatf("no lookup ended with res_error after the disruption at %0.1f ns", windows[i].start));
      end
    end
    if (order.size() != 0) begin
      fail($sformatf("%0d lookups still without result", order.size()));
    end
  endfunction

  // CORE RESET
  // The shadow registers return to their reset values only once the lookups are aborted, because
  // requests formed before the reset may still reach the far end in the meantime.
  function automatic void abort_all();
    int id;
    while (order.size() != 0) begin
      id = order.pop_front();
      store[id].status = ABORTED;
    end
    inflight = 0;
    accepted = 0;
    hold_pending = 1'b0;
    counters_cleared();
    core_reset();
  endfunction

  // ACCEPTANCE
  function automatic void accept();
    record_t record;
    int      context_slot;
    while (events_visible < event_done_time.size() &&
           event_done_time[events_visible] <= $realtime - VISIBLE_AFTER_NS) begin
      events_visible++;
    end
    context_slot = accepted % 256;
    if (context_owner[context_slot] >= 0 && store[context_owner[context_slot]].status == ACTIVE) begin
      fail($sformatf("context %0d taken again while its lookup is in flight", context_slot));
    end
    if (context_owner[context_slot] >= 0) begin
      store.delete(context_owner[context_slot]);
    end
    record.key = lkp_key;
    record.profile = lkp_profile;
    record.tag = lkp_tag;
    record.accept_time = $realtime;
    record.first_event = events_visible;
    record.next_pass = 0;
    record.next_table = 0;
    record.epoch = 2'd0;
    record.status = ACTIVE;
    store[serial] = record;
    context_owner[context_slot] = serial;
    order.push_back(serial);
    serial++;
    accepted++;
    accepted_since_clear++;
    inflight++;

    if (windows.size() != 0 && !windows[windows.size() - 1].recovered &&
        $realtime - last_accept_time >= RECOVERY_GAP_NS && $realtime > windows[windows.size() - 1].start) begin
      windows[windows.size() - 1].recovered = 1'b1;
      windows[windows.size() - 1].recovery = $realtime;
      if ($realtime - windows[windows.size() - 1].start < windows[windows.size() - 1].drain_ns) begin
        fail($sformatf("lookups accepted again %0.1f ns after the disruption, drain needs %0.1f ns",
                       $realtime - windows[windows.size() - 1].start, windows[windows.size() - 1].drain_ns));
      end
    end
    last_accept_time = $realtime;
  endfunction

  // An error result is allowed for a lookup accepted before the link recovered from a disruption that
  // began before the result.
  function automatic int error_window(record_t record);
    foreach (windows[i]) begin
      if (windows[i].start <= $realtime &&
          (!windows[i].recovered || record.accept_time < windows[i].recovery)) begin
        return i;
      end
    end
    return -1;
  endfunction

  // RESULTS
  function automatic void retire();
    int        id;
    int        window;
    verdict_t  verdicts [$];
    outcome_t  seen;
    bit        matched;
    bit        outcome_matched;
    bit [2:0]  passes;
    string     allowed;
    bit [2:0]  profile_bits;

    if (order.size() == 0) begin
      fail($sformatf("result with tag %h while no lookup is in flight", res_tag));
      return;
    end
    id = order.pop_front();
    inflight--;
    results++;
    results_since_clear++;
    if (res_tag != store[id].tag) begin
      fail($sformatf("result tag %h, expected %h", res_tag, store[id].tag));
    end

    if (res_error) begin
      store[id].status = ENDED_BY_ERROR;
      error_results++;
      window = error_window(store[id]);
      if (res_hit || res_result != 0 || res_priority != 0) begin
        fail($sformatf("error result with tag %h has nonzero fields", res_tag));
      end
      if (window < 0) begin
        fail($sformatf("res_error for tag %h with no link down to explain it", res_tag));
      end else begin
        windows[window].errors++;
      end
      return;
    end

    store[id].status = DONE;
    seen.hit = res_hit;
    seen.result = res_result;
    seen.rank = res_priority;
    lookup_verdicts(store[id].key, store[id].profile, store[id].first_event, events_sent, verdicts);
    if (verdicts.size() > 1) begin
      verdict_choices++;
    end
    passes = 3'(store[id].next_pass);
    matched = 1'b0;
    outcome_matched = 1'b0;
    allowed = "";
    foreach (verdicts[i]) begin
      allowed = {allowed, $sformatf(" (hit %0d result %h priority %0d passes %0d)", verdicts[i].outcome.hit,
                                    verdicts[i].outcome.result, verdicts[i].outcome.rank, verdicts[i].passes)};
      if (verdicts[i].outcome == seen) begin
        outcome_matched = 1'b1;
        if (verdicts[i].passes == passes && store[id].next_table == 0) begin
          matched = 1'b1;
        end
      end
    end
    if (!outcome_matched) begin
      fail($sformatf("tag %h profile %0d: hit %0d result %h priority %0d, allowed%s", res_tag,
                     store[id].profile, res_hit, res_result, res_priority, allowed));
    end else if (!matched) begin
      fail($sformatf("tag %h profile %0d: requests for %0d passes and %0d tables, allowed%s", res_tag,
                     store[id].profile, passes, store[id].next_table, allowed));
    end

    buckets_since_clear += int'(passes) * tables;
    passes_seen[passes]++;
    if (res_hit) begin
      hits++;
      profile_bits = profile_now(store[id].profile);
      if (passes < 3'(profile_bits[1:0]) + 3'd1) begin
        early_stops++;
      end
      if (bucket_hit_in_first_pass(store[id]) == 0) begin
        later_pass_hits++;
      end
    end else begin
      misses++;
    end
    if (passes == 3'd4) begin
      full_escalations++;
    end
  endfunction

  function automatic bit bucket_hit_in_first_pass(record_t record);
    outcome_t first;
    first = pass_outcome(record.key, descriptor_now({record.profile, 2'd0}), '0);
    return first.hit;
  endfunction

  // REQUESTS
  function automatic void check_request(bit [19:0] tag, bit [31:0] address);
    int context_slot;
    int table_index;
    int pass;
    int id;
    context_slot = int'(tag[19:12]);
    table_index = int'(tag[11:10]);
    pass = int'(tag[1:0]);
    id = context_owner[context_slot];
    requests_checked++;
    if (id < 0) begin
      fail($sformatf("request %h for context %0d, which no lookup holds", tag, context_slot));
      return;
    end
    if (store[id].status == ENDED_BY_ERROR || store[id].status == ABORTED) begin
      stale_requests++;
      return;
    end
    if (store[id].status == DONE) begin
      fail($sformatf("request %h for a lookup that has already returned its result", tag));
      return;
    end
    if (tag[7:2] != store[id].profile) begin
      fail($sformatf("request %h carries profile %0d, lookup has %0d", tag, tag[7:2], store[id].profile));
    end
    if (table_index >= tables || pass != store[id].next_pass || table_index != store[id].next_table) begin
      fail($sformatf("request %h out of sequence: expected pass %0d table %0d", tag, store[id].next_pass,
                     store[id].next_table));
    end
    if (table_index != 0 && !(last_context == context_slot && last_pass == pass && last_table == table_index - 1)) begin
      fail($sformatf("request %h does not follow table %0d of its pass", tag, table_index - 1));
    end
    if (!address_allowed(store[id].key, store[id].profile, pass, table_index, store[id].first_event, events_sent,
                         address)) begin
      fail($sformatf("request %h address %h is not the bucket of pass %0d table %0d", tag, address, pass,
                     table_index));
    end
    if (pass == 0 && table_index == 0) begin
      store[id].epoch = tag[9:8];
    end else if (tag[9:8] != store[id].epoch) begin
      fail($sformatf("request %h changes epoch within a lookup", tag));
    end
    store[id].next_table = table_index + 1;
    if (store[id].next_table >= tables) begin
      store[id].next_table = 0;
      store[id].next_pass = pass + 1;
    end
    last_context = context_slot;
    last_pass = pass;
    last_table = table_index;
  endfunction

  always @(posedge tx_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (request_valid[l] === 1'b1) begin
        check_request(request_tag[20*l +: 20], request_address[32*l +: 32]);
      end
    end
  end

  // CORE PORTS
  // The synchronized core reset has acted by the third core edge after core_rst_n falls. From then
  // until the bench sets ENABLE again, neither port may offer a transfer.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges == 3) begin
        abort_all();
        reset_acted = 1'b1;
        quiet = 1'b1;
      end
    end else begin
      reset_edges = 0;
    end

    if (reset_acted && (quiet || reset_edges >= 3)) begin
      if (lkp_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("lkp_ready %b res_valid %b while the core is in reset or ENABLE is clear", lkp_ready,
                       res_valid));
      end
    end else if (reset_acted) begin
      if ($isunknown(lkp_ready) || $isunknown(res_valid)) begin
        fail("lkp_ready or res_valid unknown");
      end
    end

    if (reset_acted && core_rst_n) begin
      if (hold_pending && (res_valid !== 1'b1 ||
                           {res_tag, res_hit, res_error, res_result, res_priority} !== held_result)) begin
        fail("result withdrawn or changed before res_ready");
      end
      if (inflight >= 256 && lkp_ready === 1'b1) begin
        fail("lkp_ready high with 256 lookups in flight");
      end
      if (accepted_last && lkp_ready === 1'b1) begin
        fail("lkp_ready high in the cycle after an acceptance");
      end
      accepted_last = lkp_valid && lkp_ready === 1'b1;
      if (accepted_last) begin
        accept();
      end
      if (res_valid === 1'b1 && res_ready) begin
        retire();
      end
      hold_pending = res_valid === 1'b1 && !res_ready;
      held_result = {res_tag, res_hit, res_error, res_result, res_priority};
    end else begin
      hold_pending = 1'b0;
      accepted_last = 1'b0;
      if (reset_edges > 0 && reset_edges < 3 && reset_acted) begin
        if (lkp_valid && lkp_ready === 1'b1) begin
          accept();
        end
        if (res_valid === 1'b1 && res_ready) begin
          retire();
        end
      end
    end
  end

endmodule
