Protocol models
===============

The request, bucket and result protocol and the ``pass_seq`` pipeline were
model-checked in Murphi before their RTL was written. There are two models in
``model/murphi``. ``link_protocol.m`` holds the messages between the lookup
port, the pass sequencer, the far end and the result port, and treats any
message that a state does not expect as an error. ``pass_pipeline.m`` holds the
pass sequencer's pipeline cycle by cycle, with the context store, the
descriptor memory, the expected-tag FIFO, the reorder buffer and the done
vector as tables. Both run at the smallest size at which requests collide.

``make model`` runs them outside CI. It needs the Debian package ``rumur``
(it installs nothing and fails when the tool is missing), generates C,
compiles it with ``cc -O2 -mcx16``, and runs each checker on 4 threads with a
limit of 300 s. An error, a missing summary or a run that is cut off fails
the target. Fields that a state does not use are undefined, so that they do
not multiply the states.

Results
-------

Measured with rumur 2025.02.02 on 4 threads of the project machine.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - run time
     - result
   * - ``link_protocol``
     - 221 bits
     - 587,856
     - 57,411,216
     - 44 s
     - no error
   * - ``pass_pipeline``
     - 421 bits
     - 926,891
     - 12,142,144
     - 142 s
     - no error

The ``pass_pipeline`` row is the run with the admission's descriptor read
free to wait in any cycle, as the RTL's admissions wait for room in the TX
path. Without that wait it gave 879,785 states and 5,803,040 rules in 66 s on the
same machine.
``pass_pipeline`` with TABLES set to 1 also ran clean (220,965 states in
9 s), but ``make model`` runs only TABLES = 2, and TABLES = 3 was not run.

Neither model had to be cut down to meet the five-minute limit. An earlier
form of ``link_protocol`` with a separate return channel and the corrupted
tag stored in the channel ran past 300 s, and we merged the TX path, the far
end and the RX lanes into one ordered queue and corrupt a header as it
arrives. Nothing that the checks depend on was lost by that.

The message model
-----------------

Sizes are 3 contexts, 2 tables, 2 profiles (one single-pass, one two-pass
with stop-on-hit), a credit limit of 4 with a FIFO 4 deep, and a 2-bit epoch.
A credit limit of 4 lets two passes of different lookups be outstanding at
once, so their buckets interleave at the far end.

What it holds:

- admission while the link is up and a context is free, with the context and
  reorder slot given by the acceptance number;
- issue of a whole pass (one request per table, tag with context, table,
  epoch, profile and pass), escalations ahead of first passes;
- the expected-tag FIFO and the credit check;
- the far end as one ordered queue that returns a bucket for each request,
  with a hit or a miss;
- a header compared with the FIFO head, and merged, dropped or taken as a
  tag error;
- a corrupted header, with any value of every tag field, on any bucket;
- link down from the far end or the lanes, with or without the loss of the
  far end's queue, at any time and in any link state;
- the epoch bump, the FIFO flush, every lookup in flight ended with an error
  in its place, and a lookup that has completed keeping its result;
- hunting, drain and link up, and a core reset at any time;
- results leaving in acceptance order when the reorder slot is done.

What it checks:

- the far end's queue never exceeds the credit limit;
- the FIFO occupancy equals the requests outstanding while the link is up,
  so no credit leaks;
- every bucket merged belongs to the lookup that asked for it, in the current
  link session, in pass and table order, and was not corrupted;
- a bucket for a context that is free, not yet issued or already complete is
  an error;
- results leave in acceptance order, one per lookup, and an error result
  carries no hit;
- no lookup is stuck: while any lookup is in flight, some rule that needs no
  fault, admission or reset can fire.

What it leaves out: the bucket contents (a hit is one bit), the lanes,
markers and deskew (alignment is one event), the timing of the drain, the
configuration ring (CREDIT_LIMIT and the profiles are constants), ENABLE,
and more than 3 contexts or 2 passes.

The drain is modelled by its purpose. The link comes up only when the far
end's queue is empty, which is what the drain interval of 2,050 +
2 x CREDIT_LIMIT beats must guarantee. The constant ``DRAIN_COVERS_QUEUE``
lets the drain end at any time instead, which is how the case below that
needs the bound was found.

The pipeline model
------------------

Sizes are 2 contexts, 2 tables, 2 passes, 2 profiles (both two-pass, one with
stop-on-hit) and 3 priority values (0 is a miss). The key of a lookup is
represented by its acceptance number, and a descriptor by its profile and
pass, so that a wrong one is seen.

Every core cycle is one rule. The environment chooses whether a beat arrives
(at most one a cycle, faster than the link can deliver), whether a slot is
filled when the far end has a bucket for it, the priority of each bucket,
whether a lookup is offered and with which profile, and whether the result
is taken. The gearbox follows the slot layout. Slot A's header comes with
beat 0 of a group and its bucket with beat 1, slot B's header with beat 1 and
its bucket with beat 2. A pass's requests come back as slots no sooner than 3
cycles after the TX buffer write, far less than the real round trip.

The pipeline, with bucket_valid as cycle 3 of the reissue loop:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - header
     - expected-tag FIFO pop; for a pass's first bucket, context read and
       descriptor prefetch in the same cycle
   * - header + 1
     - both macro outputs valid; loaded into the pass register at the end of
       the cycle
   * - 3
     - bucket register
   * - 4
     - compare; the pass's first bucket takes the context best, and its last
       bucket the key and descriptor, from the pass register
   * - 5
     - merge with the pass's running best or, for its first bucket, the
       context best it carries; escalation decision
   * - 6
     - escalation write to the context (waits while a header read has the
       port); completion written to the reorder buffer; key masked with the
       descriptor, an escalation ahead of an admission
   * - 7, 8
     - hash
   * - 9
     - request written to the TX buffer, tags pushed to the expected-tag FIFO

Ports and their order of priority:

.. list-table::
   :header-rows: 1

   * - macro
     - first
     - second
     - third
   * - context
     - header read
     - escalation write
     - admission write
   * - descriptor
     - prefetch
     - admission read
     -
   * - reorder buffer
     - completion write
     - retirement read
     -

An accepted lookup waits in an admission register until its context write
and descriptor read have had their ports and its first pass has entered the
masking stage. ``lkp_ready`` is high only while that register is empty and a
slot is free, so it never depends on a header in the same cycle.

What it checks:

- a context read returns the word of the lookup that owns the context, and
  its pass, so the escalation write has landed before the next pass's header;
- every request leaves with its own lookup's key, profile and descriptor for
  the right pass;
- the best written to the reorder buffer equals the best of that lookup's
  buckets merged in arrival order, with an earlier pass or table winning a
  tie;
- results leave in acceptance order, and a completion never lands in a slot
  that has not retired;
- at most one access to each macro port a cycle, and no escalation write is
  lost;
- the reissue loop from the last lane word read to the TX buffer write is at
  most 11 cycles;
- from every state, a state with no lookup in flight can be reached
  (rumur's liveness property), so the pipeline cannot deadlock.

What it leaves out: link down, the epoch, credits and corrupted headers
(the message model has them), ring access to the descriptor memory (lowest
priority, it waits), a full TX buffer, the hash arithmetic, and entries
within a bucket (a bucket arrives with its best priority). Because an
escalation never waits in this pipeline, the loop is 9 cycles in every
state, and the loop check would only fail on a change that made an
escalation wait.

What we had to decide
---------------------

- **Credit check per pass.** A pass is issued only when the FIFO occupancy
  plus TABLES is at most CREDIT_LIMIT, because all requests of a pass leave
  together. CREDIT_LIMIT is clamped to TABLES to 128, since a limit below
  TABLES would never issue a pass.
- **Tag mismatch with tags outstanding.** A header that is not the FIFO head
  takes the link down whenever the FIFO holds tags, whatever its epoch. Only
  a header that arrives with the FIFO empty is dropped as stale. Dropping an
  old epoch while tags are outstanding loses a bucket for good.
- **Far end latency.** The far end must return every request it holds
  within the drain interval after the link is aligned. The epoch alone does
  not protect the merge, because a core reset restarts both the epoch and the
  context numbers, and four link downs bring an epoch back.
- **Registered read data.** The context word and the prefetched descriptor
  are loaded into a pass register in the cycle after the read. At compare,
  the pass's first bucket takes the context best from it and the last bucket
  the key and descriptor, and these travel with the bucket. The macro outputs
  cannot be used where the data is needed, because the next pass's header
  can arrive in the same beat as the last bucket, and at TABLES = 1 the pass
  register itself is reloaded one beat after a pass's only header.
- **Escalation write behind the header read.** The header read never
  waits. The escalation write waits in a one-entry register for a free
  context cycle. At TABLES = 2 that is always the next cycle, since
  first-bucket headers are at least three beats apart.
- **Admission register.** The admission's context write and descriptor read
  take the cycles the pass sequencer leaves free, and its first pass waits
  behind any escalation at the masking stage.

Counterexamples and their tests
-------------------------------

Each case below was found by the model with the rule before the decision
above, and each is replayed at the ports by the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - case
     - what the model found
     - test at the ports
   * - M1
     - One single-pass lookup, both requests issued. The first bucket is
       merged, and the second arrives with its epoch field changed. It was
       dropped as stale, the lookup never completed, and the FIFO kept one
       tag with nothing outstanding.
     - Run model_cases: the far end changes the epoch bits of a bucket of
       lookup 2 of 5 and drops its queue behind it. Expect a link down,
       TAG_ERRORS up by one, STALE_DROPS unchanged, ``res_error`` for lookups
       2 to 4, and correct results for lookups offered after the link is up
       again.
   * - M2
     - CREDIT_LIMIT 3, TABLES 2, credit checked per request. Two lookups
       issued a pass each, and the far end held 4 requests.
     - Run model_cases: CREDIT_LIMIT one short of two passes (3 at TABLES 2)
       and two lookups offered back to back. The far-end model checks that it
       never holds more than the limit, and the second pass waits for the
       first pass's buckets.
   * - M3
     - CREDIT_LIMIT 1, TABLES 2. No pass could be issued and the first lookup
       stayed in flight.
     - Run model_cases: a ring write of 1 to CREDIT_LIMIT reads back 2, and a lookup then
       completes.
   * - M4
     - Drain ended before the far end's queue was empty. Context 1 had a pass
       outstanding at a core reset. After the reset the epoch and the
       acceptance number restarted, the new lookup in context 1 issued the
       same tag, and the old bucket was merged into it.
     - Run model_cases: core reset with passes outstanding, the far end holding them and
       returning them as late as the drain allows, then lookups of the same
       profiles in the first cycle that ``lkp_ready`` is high. Expect every
       result to match the reference model and the far end's queue never
       above CREDIT_LIMIT.
   * - P1
     - Macro outputs used at compare. Lookup 0 missed in pass 0. Its table 1
       bucket came in slot A of a group and lookup 1's table 0 header in slot
       B, in the same beat. Lookup 1's context read and prefetch replaced the
       outputs, and lookup 0's pass 1 request was formed with lookup 1's key.
     - Run model_cases: two lookups with two-pass profiles and different keys, lookup 0
       missing in pass 0, the far end placing the buckets so that lookup 1's
       first slot shares a beat with lookup 0's last. Check the pass 1
       request address of lookup 0 at the TX lanes and both results.
   * - P2
     - Escalation write issued at once. Lookup 0 escalated, and lookup 1's
       first header arrived 3 cycles after lookup 0's last bucket, so the
       header read and the escalation write met on the context port.
     - Run model_cases, with 0, 1 or 2 empty slots between. At TABLES = 2 the
       header comes 1 to 2 cycles after the escalation write at the nearest,
       so the collision itself cannot be reached. Same placement with lookup 1's first slot in the group after lookup
       0's last bucket, and the macro port assertion on. Expect lookup 0's
       pass 1 to see its pass 0 best, and both results correct.
   * - P3
     - TABLES 1, merge reading the context best from the pass register.
       Lookup 1's pass 1 bucket came in slot A and lookup 2's first header
       in slot B, in consecutive cycles. The pass register was reloaded with
       lookup 2's context before lookup 1's merge, and lookup 1 completed
       without its pass 0 hit.
     - Run model_cases, at TABLES 1 in ``make bench-tables`` and also at 2
       and 3. Lookup 1 hits in pass 0 and misses in pass 1, with lookup 2's
       first slot in slot B of the group whose slot A holds lookup 1's last
       pass 1 bucket. Expect lookup 1's result at the port to be its pass 0
       hit. The beat spacing in core cycles is what the clock phases give,
       over three rounds.
