package atcam_model;

  // SIZES
  localparam int MAX_TABLES = 3;
  localparam int ENTRIES = 4;
  localparam int ENTRY_BITS = 368;
  localparam int PASSES_MAX = 4;

  typedef bit [159:0] key_t;
  typedef bit [255:0] descriptor_t;   // mask at 159:0, seed of table t at 160 + 32t
  typedef bit [1535:0] slot_t;

  typedef struct packed {
    bit        hit;
    bit [23:0] result;
    bit [15:0] rank;                  // the entry's priority field
  } outcome_t;

  typedef struct packed {
    outcome_t  outcome;
    bit [2:0]  passes;                // passes the lookup took
  } verdict_t;

  // CONFIGURATION SHADOW
  // Every register and descriptor write is one configuration event, counted when the bench sends it.
  // Each history keeps the value an event left, so a lookup that overlaps writes can be judged against
  // every state that it could have read.
  typedef struct {
    int          event_index;
    descriptor_t value;
  } descriptor_change_t;

  typedef struct {
    int       event_index;
    bit [2:0] value;
  } profile_change_t;

  int                 tables = 2;
  bit [31:0]          table_base [MAX_TABLES];
  bit [4:0]           table_size [MAX_TABLES];
  descriptor_change_t descriptor_history [256][$];
  profile_change_t    profile_history [64][$];
  bit [31:0]          staging [8];
  int                 events_sent;

  // BUCKET TABLE
  slot_t bucket_store [bit [31:0]];

  // MIXING
  function automatic bit [63:0] mix64(bit [63:0] z);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [63:0] step(bit [63:0] state);
    return state + 64'h9E3779B97F4A7C15;
  endfunction

  function automatic key_t key_from(bit [63:0] seed);
    key_t key;
    for (int w = 0; w < 5; w++) begin
      seed = step(seed);
      key[32*w +: 32] = 32'(mix64(seed));
    end
    return key;
  endfunction

  // HASH
  function automatic bit [31:0] rotl(bit [31:0] v, int n);
    return (v << n) | (v >> (32 - n));
  endfunction

  function automatic bit [31:0] bucket_address(key_t key, descriptor_t descriptor, int t,
                                               bit [31:0] base, bit [4:0] size_code);
    key_t      masked;
    bit [31:0] w [5];
    bit [31:0] x;
    bit [31:0] y;
    bit [31:0] h;
    bit [31:0] span;
    masked = key & descriptor[159:0];
    for (int i = 0; i < 5; i++) begin
      w[i] = masked[32*i +: 32];
    end
    x = w[0] ^ rotl(w[1], 7) ^ rotl(w[2], 13) ^ rotl(w[3], 19) ^ rotl(w[4], 25) ^ descriptor[160 + 32*t +: 32];
    y = x ^ rotl(x, 9) ^ (rotl(x, 3) & rotl(x, 22));
    h = y ^ rotl(y, 16);
    span = (32'd1 << size_code) - 32'd1;
    return base + (h & span);
  endfunction

  // ENTRIES
  function automatic bit [367:0] make_entry(key_t value, key_t mask, bit [23:0] result, bit [15:0] rank,
                                            bit valid);
    bit [367:0] entry;
    entry = '0;
    entry[159:0] = value;
    entry[319:160] = mask;
    entry[343:320] = result;
    entry[359:344] = rank;
    entry[360] = valid;
    return entry;
  endfunction

  function automatic bit [367:0] slot_entry(slot_t slot, int e);
    return slot[64 + ENTRY_BITS*e +: ENTRY_BITS];
  endfunction

  // Background entries mix four kinds of mask: exact (never matches a stray key), family (words 1 to 4),
  // eight bits and four bits, so that random keys also hit now and then.
  function automatic slot_t background_bucket(bit [31:0] address);
    slot_t      slot;
    bit [63:0]  state;
    bit [63:0]  r;
    key_t       value;
    key_t       mask;
    int         kind;
    slot = '0;
    state = {32'h0A7C0B0C, address};
    for (int e = 0; e < ENTRIES; e++) begin
      state = step(state);
      r = mix64(state);
      value = key_from(r);
      kind = int'(r[3:2]);
      case (kind)
        0: mask = '1;
        1: mask = {{128{1'b1}}, 32'h0};
        2: mask = key_t'(8'hFF) << (r[20:16] * 5);
        default: mask = key_t'(4'hF) << (r[28:24] * 6);
      endcase
      slot[64 + ENTRY_BITS*e +: ENTRY_BITS] = make_entry(value, mask, r[55:32], 16'(1 + r[9:8]), r[6:4] != 0);
    end
    return slot;
  endfunction

  function automatic slot_t bucket_at(bit [31:0] address);
    if (!bucket_store.exists(address)) begin
      bucket_store[address] = background_bucket(address);
    end
    return bucket_store[address];
  endfunction

  function automatic void place_entry(bit [31:0] address, int e, bit [367:0] entry);
    slot_t slot;
    slot = bucket_at(address);
    slot[64 + ENTRY_BITS*e +: ENTRY_BITS] = entry;
    bucket_store[address] = slot;
  endfunction

  // COMPARE AND MERGE
  function automatic outcome_t bucket_best(key_t key, slot_t slot);
    outcome_t   best;
    bit [367:0] entry;
    best = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry = slot_entry(slot, e);
      if (entry[360] && (((key ^ entry[159:0]) & entry[319:160]) == '0)) begin
        if (!best.hit || entry[359:344] > best.rank) begin
          best.hit = 1'b1;
          best.result = entry[343:320];
          best.rank = entry[359:344];
        end
      end
    end
    return best;
  endfunction

  function automatic outcome_t merge(outcome_t best, outcome_t candidate);
    if (candidate.hit && (!best.hit || candidate.rank > best.rank)) begin
      return candidate;
    end
    return best;
  endfunction

  function automatic outcome_t pass_outcome(key_t key, descriptor_t descriptor, outcome_t best);
    for (int t = 0; t < tables; t++) begin
      best = merge(best, bucket_best(key, bucket_at(bucket_address(key, descriptor, t, table_base[t],
                                                                   table_size[t]))));
    end
    return best;
  endfunction

  // SHADOW UPDATES
  function automatic void reset_shadow();
    events_sent = 0;
    for (int a = 0; a < 256; a++) begin
      descriptor_history[a].delete();
      descriptor_history[a].push_back('{event_index: 0, value: '0});
    end
    core_reset();
  endfunction

  // A core reset clears registers and the staging register, and keeps the descriptor memory.
  function automatic void core_reset();
    for (int t = 0; t < MAX_TABLES; t++) begin
      table_base[t] = '0;
      table_size[t] = '0;
    end
    for (int f = 0; f < 64; f++) begin
      profile_history[f].delete();
      profile_history[f].push_back('{event_index: events_sent, value: 3'd0});
    end
    for (int w = 0; w < 8; w++) begin
      staging[w] = '0;
    end
  endfunction

  function automatic descriptor_t descriptor_now(int a);
    return descriptor_history[a][descriptor_history[a].size() - 1].value;
  endfunction

  function automatic bit [2:0] profile_now(int f);
    return profile_history[f][profile_history[f].size() - 1].value;
  endfunction

  // Called when a write frame is sent. Only a word 3 or 7 write changes the memory, as one half.
  function automatic void note_write(bit [15:0] address, bit [31:0] data);
    descriptor_t value;
    int          a;
    int          w;
    events_sent++;
    if (address >= 16'h1000 && address < 16'h1800) begin
      a = int'(address[10:3]);
      w = int'(address[2:0]);
      staging[w] = data;
      if (w == 3 || w == 7) begin
        value = descriptor_now(a);
        for (int i = w - 3; i <= w; i++) begin
          value[32*i +: 32] = staging[i];
        end
        for (int t = tables; t < MAX_TABLES; t++) begin
          value[160 + 32*t +: 32] = '0;
        end
        descriptor_history[a].push_back('{event_index: events_sent, value: value});
      end
    end else if (address >= 16'h0040 && address < 16'h0080) begin
      profile_history[address - 16'h0040].push_back('{event_index: events_sent, value: data[2:0]});
    end else if (address >= 16'h0030 && address < 16'h0030 + tables) begin
      table_base[address - 16'h0030] = data;
    end else if (address >= 16'h0034 && address < 16'h0034 + tables) begin
      table_size[address - 16'h0034] = data[4:0];
    end
  endfunction

  // VERSIONS IN A WINDOW
  // The states a read could have seen between event counts first and last, each with the range of
  // event counts over which it held.
  typedef struct {
    descriptor_t value;
    int          low;
    int          high;
  } descriptor_version_t;

  typedef struct {
    bit [2:0] value;
    int       low;
    int       high;
  } profile_version_t;

  function automatic void descriptor_versions(int a, int first, int last, output descriptor_version_t list [$]);
    descriptor_version_t version;
    int                  start;
    int                  stop;
    list.delete();
    for (int i = 0; i < descriptor_history[a].size(); i++) begin
      start = descriptor_history[a][i].event_index;
      stop = (i + 1 < descriptor_history[a].size()) ? descriptor_history[a][i + 1].event_index - 1 : last;
      if (stop >= first && start <= last) begin
        version.value = descriptor_history[a][i].value;
        version.low = (start > first) ? start : first;
        version.high = (stop < last) ? stop : last;
        list.push_back(version);
      end
    end
  endfunction

  function automatic void profile_versions(int f, int first, int last, output profile_version_t list [$]);
    profile_version_t version;
    int               start;
    int               stop;
    list.delete();
    for (int i = 0; i < profile_history[f].size(); i++) begin
      start = profile_history[f][i].event_index;
      stop = (i + 1 < profile_history[f].size()) ? profile_history[f][i + 1].event_index - 1 : last;
      if (stop >= first && start <= last) begin
        version.value = profile_history[f][i].value;
        version.low = (start > first) ? start : first;
        version.high = (stop < last) ? stop : last;
        list.push_back(version);
      end
    end
  endfunction

  // LOOKUP
  // Every verdict that the specification allows for a lookup whose reads fall between event counts
  // first and last. Descriptor reads of successive passes see non-decreasing states, and so do the
  // profile reads at the ends of passes.
  function automatic void lookup_verdicts(key_t key, bit [5:0] profile, int first, int last,
                                          output verdict_t verdicts [$]);
    descriptor_version_t descriptor_list [PASSES_MAX][$];
    profile_version_t    profile_list [$];
    outcome_t            pass_result [PASSES_MAX][$];
    int                  choice [2*PASSES_MAX];
    int                  radix [2*PASSES_MAX];
    int                  descriptor_floor;
    int                  profile_floor;
    bit                  feasible;
    bit                  done;
    bit                  known;
    outcome_t            best;
    descriptor_version_t d;
    profile_version_t    u;
    verdict_t            verdict;
    int                  passes;

    verdicts.delete();
    for (int p = 0; p < PASSES_MAX; p++) begin
      descriptor_versions({profile, 2'(p)}, first, last, descriptor_list[p]);
      for (int v = 0; v < descriptor_list[p].size(); v++) begin
        pass_result[p].push_back(pass_outcome(key, descriptor_list[p][v].value, '0));
      end
      radix[2*p] = descriptor_list[p].size();
    end
    profile_versions(profile, first, last, profile_list);
    for (int p = 0; p < PASSES_MAX; p++) begin
      radix[2*p + 1] = profile_list.size();
    end
    foreach (choice[i]) begin
      choice[i] = 0;
    end

    done = 1'b0;
    while (!done) begin
      best = '0;
      descriptor_floor = first;
      profile_floor = first;
      feasible = 1'b1;
      passes = 0;
      for (int p = 0; p < PASSES_MAX && feasible && passes == 0; p++) begin
        d = descriptor_list[p][choice[2*p]];
        u = profile_list[choice[2*p + 1]];
        if (d.high < descriptor_floor || u.high < profile_floor) begin
          feasible = 1'b0;
        end else begin
          descriptor_floor = (d.low > descriptor_floor) ? d.low : descriptor_floor;
          profile_floor = (u.low > profile_floor) ? u.low : profile_floor;
          best = merge(best, pass_result[p][choice[2*p]]);
          if (p >= int'(u.value[1:0]) || (best.hit && u.value[2])) begin
            passes = p + 1;
          end
        end
      end
      if (feasible && passes != 0) begin
        verdict.outcome = best;
        verdict.passes = 3'(passes);
        known = 1'b0;
        foreach (verdicts[i]) begin
          if (verdicts[i] == verdict) begin
            known = 1'b1;
          end
        end
        if (!known) begin
          verdicts.push_back(verdict);
        end
      end

      done = 1'b1;
      for (int i = 0; i < 2*PASSES_MAX; i++) begin
        if (done) begin
          if (choice[i] + 1 < radix[i]) begin
            choice[i]++;
            done = 1'b0;
          end else begin
            choice[i] = 0;
          end
        end
      end
    end
  endfunction

  // The addresses that pass p, table t of a lookup could request in the window.
  function automatic bit address_allowed(key_t key, bit [5:0] profile, int p, int t, int first, int last,
                                         bit [31:0] address);
    descriptor_version_t list [$];
    descriptor_versions({profile, 2'(p)}, first, last, list);
    foreach (list[i]) begin
      if (bucket_address(key, list[i].value, t, table_base[t], table_size[t]) == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The verdict under the configuration as it stands now.
  function automatic verdict_t lookup_now(key_t key, bit [5:0] profile);
    verdict_t verdicts [$];
    lookup_verdicts(key, profile, events_sent, events_sent, verdicts);
    return verdicts[0];
  endfunction

endpackage
