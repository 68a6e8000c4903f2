-- SIZES

const
  CONTEXTS: 3;
  TABLES: 2;
  CREDIT_LIMIT: 4;
  FIFO_DEPTH: 4;  -- the largest credit limit
  PROFILES: 2;
  EPOCHS: 4;
  CHANNEL_DEPTH: 8;  -- room beyond any legal occupancy, so an overflow is seen

  -- The far end returns every request within the drain interval. Clear this to
  -- let the drain end at any time and see what the epoch alone protects.
  DRAIN_COVERS_QUEUE: true;

  -- A header that is not the head of a non-empty FIFO takes the link down,
  -- whatever its epoch. Clear this for the rule that drops old epochs.
  MISMATCH_ALWAYS_DOWN: true;

type
  Context: 0..CONTEXTS-1;
  Table: 0..TABLES-1;
  Epoch: 0..EPOCHS-1;
  Profile: 0..PROFILES-1;
  Pass: 0..1;
  Serial: 0..2*CONTEXTS-1;
  FifoCount: 0..FIFO_DEPTH;
  ChannelCount: 0..CHANNEL_DEPTH;

  Tag: record
    context: Context;
    table: Table;
    epoch: Epoch;
    profile: Profile;
    pass: Pass;
  end;

  Message: record
    tag: Tag;
    stale: boolean;  -- ghost: issued before the last link down or core reset
  end;

  ContextState: enum { Free, Issue, Wait, Done };

  ContextEntry: record
    state: ContextState;
    profile: Profile;
    pass: Pass;
    received: 0..TABLES;
    hit: boolean;
    failed: boolean;
    serial: Serial;  -- ghost: acceptance number
  end;

  LinkState: enum { Up, Hunting, Draining };

var
  link: LinkState;
  epoch: Epoch;
  contexts: array [Context] of ContextEntry;
  admit_slot: Context;
  retire_slot: Context;
  in_flight: 0..CONTEXTS;

  fifo: array [0..FIFO_DEPTH-1] of Tag;
  fifo_count: FifoCount;

  far_queue: array [0..CHANNEL_DEPTH-1] of Message;  -- TX buffer, far end and RX lanes
  far_count: ChannelCount;

  accept_serial: Serial;  -- ghost
  retire_serial: Serial;  -- ghost

-- PROFILES AND FUNCTIONS

function Passes(profile: Profile): Pass;
begin
  if profile = 0 then
    return 0;
  end;
  return 1;
end;

function StopOnHit(profile: Profile): boolean;
begin
  return profile = 1;
end;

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

function NextEpoch(e: Epoch): Epoch;
begin
  if e = EPOCHS-1 then
    return 0;
  end;
  return e + 1;
end;

procedure ClearContext(c: Context);
begin
  undefine contexts[c];
  contexts[c].state := Free;
end;

procedure ClearFifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure PopFifo();
begin
  for i: 0..FIFO_DEPTH-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure PopFar();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < far_count then
      far_queue[i] := far_queue[i + 1];
    end;
  end;
  far_count := far_count - 1;
  undefine far_queue[far_count];
end;

procedure MarkChannelsStale();
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < far_count then
      far_queue[i].stale := true;
    end;
  end;
end;

procedure LoseChannels();
begin
  undefine far_queue;
  far_count := 0;
end;

-- Lookups in flight end with an error in their place. A lookup that has
-- already completed keeps its result.
procedure LinkDown();
begin
  epoch := NextEpoch(epoch);
  ClearFifo();
  for c: Context do
    if contexts[c].state = Issue | contexts[c].state = Wait then
      contexts[c].state := Done;
      contexts[c].failed := true;
      contexts[c].hit := false;
      undefine contexts[c].pass;
      undefine contexts[c].received;
    end;
  end;
  link := Hunting;
end;

function EscalationWaiting(): boolean;
begin
  for c: Context do
    if contexts[c].state = Issue & contexts[c].pass > 0 then
      return true;
    end;
  end;
  return false;
end;

function CanIssue(c: Context): boolean;
begin
  return link = Up
       & contexts[c].state = Issue
       & fifo_count + TABLES <= CREDIT_LIMIT
       & (contexts[c].pass > 0 | !EscalationWaiting());
end;

function DrainDone(): boolean;
begin
  return !DRAIN_COVERS_QUEUE | far_count = 0;
end;

function BusyContexts(): 0..CONTEXTS;
var
  count: 0..CONTEXTS;
begin
  count := 0;
  for c: Context do
    if contexts[c].state != Free then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Every rule that moves a lookup on without help from a fault, an admission
-- or a reset.
function ProgressPossible(): boolean;
begin
  for c: Context do
    if CanIssue(c) then
      return true;
    end;
  end;
  return far_count > 0
       | contexts[retire_slot].state = Done
       | link = Hunting
       | (link = Draining & DrainDone());
end;

-- RESET

startstate "core reset"
  link := Hunting;
  epoch := 0;
  for c: Context do
    ClearContext(c);
  end;
  admit_slot := 0;
  retire_slot := 0;
  in_flight := 0;
  ClearFifo();
  LoseChannels();
  accept_serial := 0;
  retire_serial := 0;
end;

-- ADMISSION

ruleset profile: Profile do
  rule "admit lookup"
    link = Up & in_flight < CONTEXTS
  ==>
  begin
    assert contexts[admit_slot].state = Free "admission into a busy context";
    contexts[admit_slot].state := Issue;
    contexts[admit_slot].profile := profile;
    contexts[admit_slot].pass := 0;
    contexts[admit_slot].hit := false;
    contexts[admit_slot].failed := false;
    contexts[admit_slot].serial := accept_serial;
    accept_serial := NextSerial(accept_serial);
    admit_slot := NextContext(admit_slot);
    in_flight := in_flight + 1;
  end;
end;

-- ISSUE

ruleset c: Context do
  rule "issue pass"
    CanIssue(c)
  ==>
  var
    tag: Tag;
  begin
    for t: Table do
      tag.context := c;
      tag.table := t;
      tag.epoch := epoch;
      tag.profile := contexts[c].profile;
      tag.pass := contexts[c].pass;

      assert fifo_count < FIFO_DEPTH "expected-tag FIFO overflow";
      fifo[fifo_count] := tag;
      fifo_count := fifo_count + 1;

      assert far_count < CHANNEL_DEPTH "far queue beyond the model";
      far_queue[far_count].tag := tag;
      far_queue[far_count].stale := false;
      far_count := far_count + 1;
    end;
    contexts[c].state := Wait;
    contexts[c].received := 0;
  end;
end;

-- FAR END

ruleset lose: boolean do
  rule "link lost"
    true
  ==>
  begin
    if link = Up then
      LinkDown();
    else
      epoch := NextEpoch(epoch);
      link := Hunting;
    end;
    if lose then
      LoseChannels();
    else
      MarkChannelsStale();
    end;
  end;
end;

-- BUCKET ARRIVAL

procedure Merge(c: Context; bucket: Message; hit: boolean);
begin
  assert !bucket.stale "bucket of an earlier link session merged";
  switch contexts[c].state
  case Wait:
    assert contexts[c].profile = bucket.tag.profile "bucket of another profile";
    assert contexts[c].pass = bucket.tag.pass "bucket of another pass";
    assert contexts[c].received = bucket.tag.table "bucket out of table order";
    PopFifo();
    contexts[c].received := contexts[c].received + 1;
    contexts[c].hit := contexts[c].hit | hit;

    if contexts[c].received = TABLES then
      if contexts[c].pass = Passes(contexts[c].profile)
         | (contexts[c].hit & StopOnHit(contexts[c].profile)) then
        contexts[c].state := Done;
        undefine contexts[c].pass;
        undefine contexts[c].received;
      else
        contexts[c].state := Issue;
        contexts[c].pass := contexts[c].pass + 1;
        undefine contexts[c].received;
      end;
    end;
  case Free:
    error "bucket for a free context";
  case Issue:
    error "bucket for a context that has not issued";
  case Done:
    error "bucket for a completed context";
  end;
end;

procedure Arrive(bucket: Message; hit: boolean; corrupt: boolean);
begin
  if link != Up then
    -- dropped while hunting or draining

  elsif fifo_count > 0 & bucket.tag = fifo[0] then
    assert !corrupt "corrupted bucket merged";
    Merge(bucket.tag.context, bucket, hit);

  elsif fifo_count = 0 then
    -- no request outstanding, dropped as stale

  elsif bucket.tag.epoch != epoch & !MISMATCH_ALWAYS_DOWN then
    -- old epoch, dropped as stale

  else
    LinkDown();
    MarkChannelsStale();
  end;
end;

ruleset hit: boolean do
  rule "bucket arrives"
    far_count > 0
  ==>
  var
    bucket: Message;
  begin
    bucket := far_queue[0];
    PopFar();
    Arrive(bucket, hit, false);
  end;
end;

-- The far end or the lanes change the header of the next bucket.
ruleset context: Context; table: Table; tag_epoch: Epoch; profile: Profile; pass: Pass do
  rule "bucket arrives with a corrupted tag"
    far_count > 0
    & !(far_queue[0].tag.context = context
        & far_queue[0].tag.table = table
        & far_queue[0].tag.epoch = tag_epoch
        & far_queue[0].tag.profile = profile
        & far_queue[0].tag.pass = pass)
  ==>
  var
    bucket: Message;
  begin
    bucket := far_queue[0];
    PopFar();
    bucket.tag.context := context;
    bucket.tag.table := table;
    bucket.tag.epoch := tag_epoch;
    bucket.tag.profile := profile;
    bucket.tag.pass := pass;
    Arrive(bucket, false, true);
  end;
end;

-- LINK RECOVERY

rule "link aligned"
  link = Hunting
==>
begin
  link := Draining;
end;

rule "drain ends"
  link = Draining & DrainDone()
==>
begin
  assert fifo_count = 0 "credits reloaded with tags outstanding";
  link := Up;
end;

-- RETIREMENT

rule "result leaves"
  contexts[retire_slot].state = Done
==>
begin
  assert contexts[retire_slot].serial = retire_serial "result out of order";
  assert !(contexts[retire_slot].failed & contexts[retire_slot].hit) "error result with a hit";
  retire_serial := NextSerial(retire_serial);
  ClearContext(retire_slot);
  retire_slot := NextContext(retire_slot);
  in_flight := in_flight - 1;
end;

-- CORE RESET

ruleset lose: boolean do
  rule "core reset"
    true
  ==>
  begin
    link := Hunting;
    epoch := 0;
    for c: Context do
      ClearContext(c);
    end;
    admit_slot := 0;
    retire_slot := 0;
    in_flight := 0;
    ClearFifo();
    if lose then
      LoseChannels();
    else
      MarkChannelsStale();
    end;
    accept_serial := 0;
    retire_serial := 0;
  end;
end;

-- PROPERTIES

invariant "far end queue within the credit limit"
  far_count <= CREDIT_LIMIT;

invariant "tags outstanding match the far end"
  link != Up | far_count = fifo_count;

invariant "no lookup stuck"
  in_flight = 0 | ProgressPossible();

invariant "in-flight count matches the contexts"
  in_flight = BusyContexts();
