-- SIZES

const
  CONTEXTS: 2;
  TABLES: 2;
  PRIORITIES: 3;        -- 0 is a miss
  ROUND_TRIP_MIN: 3;    -- core cycles from the TX buffer write to the first beat back
  LOOP_LIMIT: 11;       -- last lane word read to the next request in the TX buffer

  -- Use the macro outputs where the data is needed instead of registering them
  -- in the cycle after the read. Set this to see the prefetch overwritten.
  USE_MACRO_OUTPUTS: false;

type
  Context: 0..CONTEXTS-1;
  Table: 0..TABLES-1;
  Pass: 0..1;
  Profile: 0..1;
  Priority: 0..PRIORITIES-1;
  Serial: 0..2*CONTEXTS-1;
  Age: 0..ROUND_TRIP_MIN;
  LoopAge: 0..LOOP_LIMIT+1;

  -- The best entry so far, with the pass and table that gave it.
  Best: record
    priority: Priority;
    pass: Pass;
    table: Table;
  end;

  -- What the context store holds. The key is represented by the acceptance
  -- number of the lookup that wrote it.
  ContextWord: record
    key: Serial;
    profile: Profile;
    pass: Pass;
    best: Best;
  end;

  Descriptor: record
    profile: Profile;
    pass: Pass;
  end;

  PassRequest: record
    context: Context;
    pass: Pass;
    profile: Profile;
    key: Serial;
    age: Age;
  end;

  Slot: record
    valid: boolean;
    context: Context;
    table: Table;
    pass: Pass;
    profile: Profile;
  end;

  Stage: record
    valid: boolean;
    context: Context;
    table: Table;
    pass: Pass;
    priority: Priority;
    key: Serial;
    descriptor: Descriptor;
    context_best: Best;
    age: LoopAge;
  end;

  IssueStage: record
    valid: boolean;
    context: Context;
    pass: Pass;
    profile: Profile;
    key: Serial;
    descriptor: Descriptor;
    escalation: boolean;
    age: LoopAge;
  end;

  Admission: record
    valid: boolean;
    written: boolean;
    read: boolean;
    captured: boolean;
    context: Context;
    profile: Profile;
    key: Serial;
    descriptor: Descriptor;
  end;

  Result: record
    valid: boolean;
    context: Context;
    serial: Serial;
    best: Best;
  end;

var
  -- tables
  context_store: array [Context] of ContextWord;
  reorder_buffer: array [Context] of Result;
  done: array [Context] of boolean;
  expected: array [0..CONTEXTS*TABLES-1] of Slot;  -- expected-tag FIFO
  expected_count: 0..CONTEXTS*TABLES;

  -- macro outputs and the registers behind them
  context_rdata: ContextWord;
  descriptor_rdata: Descriptor;
  context_capture: boolean;
  pass_context: ContextWord;
  pass_descriptor: Descriptor;
  running_best: Best;

  -- pipeline
  compare_stage: Stage;
  merge_stage: Stage;
  escalation_write: ContextWord;
  escalation_write_valid: boolean;
  escalation_write_context: Context;
  issue: array [0..3] of IssueStage;  -- masking, two hash cycles, request formed
  admission: Admission;
  completion: Result;
  result_out: Result;

  -- far end and gearbox
  far_queue: array [0..CONTEXTS-1] of PassRequest;
  far_count: 0..CONTEXTS;
  far_table: Table;
  group_beat: 0..2;
  slot_a: Slot;
  slot_b: Slot;

  -- slots
  admit_slot: Context;
  retire_slot: Context;
  in_flight: 0..CONTEXTS;
  owner: array [Context] of Serial;  -- ghost, undefined while free
  accept_serial: Serial;
  retire_serial: Serial;
  expected_best: array [Context] of Best;  -- ghost, merged in arrival order

-- FUNCTIONS

function NextContext(c: Context): Context;
begin
  if c = CONTEXTS-1 then
    return 0;
  end;
  return c + 1;
end;

function NextSerial(s: Serial): Serial;
begin
  if s = 2*CONTEXTS-1 then
    return 0;
  end;
  return s + 1;
end;

function LastPass(profile: Profile): Pass;
begin
  return 1;
end;

function StopOnHit(profile: Profile): boolean;
begin
  return profile = 1;
end;

function Better(candidate: Best; current: Best): boolean;
begin
  return candidate.priority > current.priority;
end;

function EmptyBest(): Best;
var
  best: Best;
begin
  best.priority := 0;
  best.pass := 0;
  best.table := 0;
  return best;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearIssue(var s: IssueStage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearSlot(var s: Slot);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearResult(var r: Result);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearAdmission();
begin
  undefine admission;
  admission.valid := false;
end;

function Bump(a: LoopAge): LoopAge;
begin
  if a = LOOP_LIMIT+1 then
    return a;
  end;
  return a + 1;
end;

-- Next slot from the far end, if a pass has come back far enough.
function FarReady(): boolean;
begin
  return far_count > 0 & far_queue[0].age = ROUND_TRIP_MIN;
end;

function TakeSlot(): Slot;
var
  s: Slot;
begin
  s.valid := true;
  s.context := far_queue[0].context;
  s.table := far_table;
  s.pass := far_queue[0].pass;
  s.profile := far_queue[0].profile;
  if far_table = TABLES-1 then
    far_table := 0;
    if far_count = 2 then
      far_queue[0] := far_queue[1];
    end;
    far_count := far_count - 1;
    undefine far_queue[far_count];
  else
    far_table := far_table + 1;
  end;
  return s;
end;

-- RESET

startstate "core reset"
  for c: Context do
    undefine context_store[c];
    ClearResult(reorder_buffer[c]);
    done[c] := false;
    undefine owner[c];
    undefine expected_best[c];
  end;
  undefine expected;
  expected_count := 0;
  undefine context_rdata;
  undefine descriptor_rdata;
  context_capture := false;
  undefine pass_context;
  undefine pass_descriptor;
  undefine running_best;
  ClearStage(compare_stage);
  ClearStage(merge_stage);
  undefine escalation_write;
  escalation_write_valid := false;
  undefine escalation_write_context;
  for i: 0..3 do
    ClearIssue(issue[i]);
  end;
  ClearAdmission();
  ClearResult(completion);
  ClearResult(result_out);
  undefine far_queue;
  far_count := 0;
  far_table := 0;
  group_beat := 0;
  ClearSlot(slot_a);
  ClearSlot(slot_b);
  admit_slot := 0;
  retire_slot := 0;
  in_flight := 0;
  accept_serial := 0;
  retire_serial := 0;
end;

-- ONE CORE CYCLE

ruleset beat: boolean; filled: boolean; priority: Priority; lookup_valid: boolean;
        lookup_profile: Profile; result_ready: boolean; tx_room: boolean do
rule "core cycle"
  (filled -> beat & group_beat != 2 & FarReady())
  & (priority != 0 -> beat & (group_beat = 1 & slot_a.valid | group_beat = 2 & slot_b.valid))
  & (lookup_profile != 0 -> lookup_valid & !admission.valid & in_flight < CONTEXTS)
  & (result_ready -> result_out.valid)
==>
var
  head: Slot;
  bucket: Slot;
  context_port: 0..3;     -- 0 free, 1 head read, 2 escalation write, 3 admission write
  descriptor_port: 0..2;  -- 0 free, 1 prefetch, 2 admission read
  reorder_port: 0..2;     -- 0 free, 1 completion write, 2 retirement read
  base: Best;
  merged: Best;
  candidate: Best;
  key: Serial;
  descriptor: Descriptor;
  next_issue: IssueStage;
  next_compare: Stage;
  next_merge: Stage;
  next_completion: Result;
  new_escalation: boolean;
  new_escalation_word: ContextWord;
  new_escalation_context: Context;
  tx_write: IssueStage;
  tx_tag: Slot;
  lookup_ready: boolean;
  load_pass: boolean;
  next_context_rdata: ContextWord;
  next_descriptor_rdata: Descriptor;
  loaded_context: ContextWord;
  loaded_descriptor: Descriptor;
begin
  context_port := 0;
  descriptor_port := 0;
  reorder_port := 0;
  undefine head;
  head.valid := false;
  undefine bucket;
  bucket.valid := false;
  ClearStage(next_compare);
  ClearStage(next_merge);
  ClearIssue(next_issue);
  ClearResult(next_completion);
  new_escalation := false;
  undefine new_escalation_word;
  undefine new_escalation_context;
  lookup_ready := !admission.valid & in_flight < CONTEXTS;
  undefine loaded_context;
  next_context_rdata := context_rdata;
  next_descriptor_rdata := descriptor_rdata;
  undefine loaded_descriptor;

  -- Gearbox: a head on the first beat of a slot, a bucket on its last
  if beat then
    switch group_beat
    case 0:
      if filled & FarReady() then
        slot_a := TakeSlot();
        head := slot_a;
      end;
      group_beat := 1;
    case 1:
      bucket := slot_a;
      ClearSlot(slot_a);
      if filled & FarReady() then
        slot_b := TakeSlot();
        head := slot_b;
      end;
      group_beat := 2;
    case 2:
      bucket := slot_b;
      ClearSlot(slot_b);
      group_beat := 0;
    end;
  end;

  -- Far end round trip
  for i: 0..CONTEXTS-1 do
    if i < far_count then
      if far_queue[i].age < ROUND_TRIP_MIN then
        far_queue[i].age := far_queue[i].age + 1;
      end;
    end;
  end;

  -- Pass register, loaded at the end of the cycle after the read
  load_pass := context_capture;
  if load_pass then
    loaded_context := context_rdata;
    loaded_descriptor := descriptor_rdata;
    context_capture := false;
  end;

  -- Admission descriptor, loaded the cycle after its read
  if admission.valid & admission.read & !admission.captured then
    admission.descriptor := descriptor_rdata;
    admission.captured := true;
  end;

  -- Head: expected tag, context read and descriptor prefetch
  if head.valid then
    assert expected_count > 0 "bucket with no request outstanding";
    assert expected[0] = head "header differs from the expected tag";
    for i: 0..CONTEXTS*TABLES-2 do
      if i + 1 < expected_count then
        expected[i] := expected[i + 1];
      end;
    end;
    expected_count := expected_count - 1;
    undefine expected[expected_count];

    if head.table = 0 then
      assert context_port = 0 "two context accesses in one cycle";
      context_port := 1;
      next_context_rdata := context_store[head.context];
      assert next_context_rdata.key = owner[head.context] "context read of another lookup";
      assert next_context_rdata.pass = head.pass "context read before its escalation write";
      assert descriptor_port = 0 "two descriptor accesses in one cycle";
      descriptor_port := 1;
      next_descriptor_rdata.profile := head.profile;
      next_descriptor_rdata.pass := 1;
      context_capture := true;
    end;
  end;

  -- Ghost merge in arrival order
  if bucket.valid then
    candidate.priority := priority;
    candidate.pass := bucket.pass;
    candidate.table := bucket.table;
    if bucket.pass = 0 & bucket.table = 0 then
      expected_best[bucket.context] := EmptyBest();
    end;
    if Better(candidate, expected_best[bucket.context]) then
      expected_best[bucket.context] := candidate;
    end;
  end;

  -- TX buffer write after the hash
  tx_write := issue[3];
  if tx_write.valid then
    assert tx_write.key = owner[tx_write.context] "request formed with another lookup's key";
    assert tx_write.profile = context_store[tx_write.context].profile "request of another profile";
    assert tx_write.descriptor.profile = tx_write.profile "request formed with another profile's descriptor";
    assert tx_write.descriptor.pass = tx_write.pass "request formed with another pass's descriptor";
    if tx_write.escalation then
      assert tx_write.age <= LOOP_LIMIT "reissue loop longer than its limit";
    end;
    assert far_count < CONTEXTS "more passes outstanding than contexts";
    far_queue[far_count].context := tx_write.context;
    far_queue[far_count].pass := tx_write.pass;
    far_queue[far_count].profile := tx_write.profile;
    far_queue[far_count].key := tx_write.key;
    far_queue[far_count].age := 0;
    far_count := far_count + 1;
    for t: Table do
      tx_tag.valid := true;
      tx_tag.context := tx_write.context;
      tx_tag.table := t;
      tx_tag.pass := tx_write.pass;
      tx_tag.profile := tx_write.profile;
      expected[expected_count] := tx_tag;
      expected_count := expected_count + 1;
    end;
  end;
  for i := 3 to 1 by -1 do
    issue[i] := issue[i - 1];
    if issue[i].valid & issue[i].escalation then
      issue[i].age := Bump(issue[i].age);
    end;
  end;

  -- Merge and escalation decision
  if merge_stage.valid then
    if merge_stage.table = 0 then
      base := merge_stage.context_best;
    else
      base := running_best;
    end;
    merged := base;
    candidate.priority := merge_stage.priority;
    candidate.pass := merge_stage.pass;
    candidate.table := merge_stage.table;
    if Better(candidate, base) then
      merged := candidate;
    end;
    running_best := merged;

    if merge_stage.table = TABLES-1 then
      if merge_stage.pass = LastPass(context_store[merge_stage.context].profile)
         | (merged.priority > 0 & StopOnHit(context_store[merge_stage.context].profile)) then
        next_completion.valid := true;
        next_completion.context := merge_stage.context;
        next_completion.serial := owner[merge_stage.context];
        next_completion.best := merged;
      else
        new_escalation := true;
        new_escalation_context := merge_stage.context;
        new_escalation_word.key := merge_stage.key;
        new_escalation_word.profile := merge_stage.descriptor.profile;
        new_escalation_word.pass := merge_stage.pass + 1;
        new_escalation_word.best := merged;
        next_issue.valid := true;
        next_issue.context := merge_stage.context;
        next_issue.pass := merge_stage.pass + 1;
        next_issue.profile := merge_stage.descriptor.profile;
        next_issue.key := merge_stage.key;
        next_issue.descriptor := merge_stage.descriptor;
        next_issue.escalation := true;
        next_issue.age := Bump(merge_stage.age);
      end;
    end;
  end;

  -- Compare; the first bucket of a pass takes the context best along, the
  -- last one the key and descriptor
  if compare_stage.valid then
    next_merge := compare_stage;
    next_merge.age := Bump(compare_stage.age);
    if compare_stage.table = 0 then
      if USE_MACRO_OUTPUTS then
        next_merge.context_best := context_rdata.best;
      else
        next_merge.context_best := pass_context.best;
      end;
    end;
    if compare_stage.table = TABLES-1 then
      if USE_MACRO_OUTPUTS then
        next_merge.key := context_rdata.key;
        next_merge.descriptor := descriptor_rdata;
      else
        next_merge.key := pass_context.key;
        next_merge.descriptor := pass_descriptor;
      end;
    end;
  end;
  if bucket.valid then
    next_compare.valid := true;
    next_compare.context := bucket.context;
    next_compare.table := bucket.table;
    next_compare.pass := bucket.pass;
    next_compare.priority := priority;
    next_compare.age := 4;
  end;
  merge_stage := next_merge;
  compare_stage := next_compare;

  -- Context port: head read, then escalation write, then admission write
  if escalation_write_valid & context_port = 0 then
    assert context_port = 0 "two context accesses in one cycle";
    context_store[escalation_write_context] := escalation_write;
    context_port := 2;
    escalation_write_valid := false;
    undefine escalation_write;
    undefine escalation_write_context;
  end;
  if new_escalation then
    assert !escalation_write_valid "escalation write lost";
    escalation_write := new_escalation_word;
    escalation_write_context := new_escalation_context;
    escalation_write_valid := true;
  end;
  if admission.valid & !admission.written & context_port = 0 then
    assert context_port = 0 "two context accesses in one cycle";
    context_store[admission.context].key := admission.key;
    context_store[admission.context].profile := admission.profile;
    context_store[admission.context].pass := 0;
    context_store[admission.context].best := EmptyBest();
    context_port := 3;
    admission.written := true;
  end;

  -- Descriptor port: prefetch, then the admission's first pass
  -- The admission's read also waits while the hash stages and the TX buffer lack room, which the
  -- model leaves free in every cycle.
  if admission.valid & !admission.read & descriptor_port = 0 & tx_room then
    assert descriptor_port = 0 "two descriptor accesses in one cycle";
    next_descriptor_rdata.profile := admission.profile;
    next_descriptor_rdata.pass := 0;
    descriptor_port := 2;
    admission.read := true;
  end;

  -- Issue: an escalation goes ahead of an admission
  if next_issue.valid then
    issue[0] := next_issue;
  elsif admission.valid & admission.written & admission.captured then
    issue[0].valid := true;
    issue[0].context := admission.context;
    issue[0].pass := 0;
    issue[0].profile := admission.profile;
    issue[0].key := admission.key;
    issue[0].descriptor := admission.descriptor;
    issue[0].escalation := false;
    issue[0].age := 0;
    ClearAdmission();
  else
    ClearIssue(issue[0]);
  end;

  -- Reorder buffer: completion write wins over the retirement read
  if completion.valid then
    assert reorder_port = 0 "two reorder buffer accesses in one cycle";
    assert !done[completion.context] "completion into a slot not yet retired";
    assert completion.best = expected_best[completion.context] "merged best differs";
    reorder_buffer[completion.context] := completion;
    done[completion.context] := true;
    reorder_port := 1;
  end;
  if result_out.valid & result_ready then
    assert result_out.serial = retire_serial "result out of order";
    retire_serial := NextSerial(retire_serial);
    undefine owner[result_out.context];
    undefine context_store[result_out.context];
    undefine expected_best[result_out.context];
    in_flight := in_flight - 1;
    ClearResult(result_out);
  end;
  if !result_out.valid & done[retire_slot] & reorder_port = 0 then
    assert reorder_port = 0 "two reorder buffer accesses in one cycle";
    result_out := reorder_buffer[retire_slot];
    ClearResult(reorder_buffer[retire_slot]);
    done[retire_slot] := false;
    retire_slot := NextContext(retire_slot);
    reorder_port := 2;
  end;
  completion := next_completion;
  context_rdata := next_context_rdata;
  descriptor_rdata := next_descriptor_rdata;
  if load_pass then
    pass_context := loaded_context;
    pass_descriptor := loaded_descriptor;
  end;

  -- Lookup port
  if lookup_valid & lookup_ready then
    assert isundefined(owner[admit_slot]) "admission into a busy context";
    admission.valid := true;
    admission.written := false;
    admission.read := false;
    admission.captured := false;
    admission.context := admit_slot;
    admission.profile := lookup_profile;
    admission.key := accept_serial;
    undefine admission.descriptor;
    owner[admit_slot] := accept_serial;
    accept_serial := NextSerial(accept_serial);
    admit_slot := NextContext(admit_slot);
    in_flight := in_flight + 1;
  end;
end;
end;

-- PROPERTIES

liveness "every lookup can finish"
  in_flight = 0;
