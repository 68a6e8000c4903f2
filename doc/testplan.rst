Test plan
=========

The block is verified at its ports by a self-checking top-level testbench
written from the interface specification, against a SystemVerilog reference
model of the lookup function. A far-end model in the bench takes the requests
from the TX lanes, returns buckets in request order on the 16 RX lanes with
markers every 2,050 blocks, and can skew the lanes, offset its clock, stop a
lane clock, corrupt a tag, hold its queue back and place buckets in chosen
slots. A ring master in the bench configures the block and reads its
registers. Assertions in the RTL check what the ports cannot see.

Every run checks the following.

- Every result matches the model, in acceptance order, with none lost and none
  extra (tag, hit, result, priority and error).
- ``res_error`` appears only where a link down explains it. Around a link down
  a lookup ends with its right result or with ``res_error``, never with a wrong
  result.
- The far end never holds more requests than CREDIT_LIMIT.
- No port transfers while the logic behind it is in reset.
- ``lkp_ready`` and ``res_valid`` change only at a rising edge of core_clk,
  also when core_rst_n falls between edges.
- Valid is held until ready, and the data does not change while it waits.
- The first TX block after every TX reset, sampled at the fourth tx_clk edge
  after tx_rst_n rises, is a marker with index 0 on both lanes.

Each run has a watchdog and ends with a pass or fail line. All fourteen runs
together take about 45 seconds of wall time in the simulator that sign-off
uses (43 s measured, the longest run 7 s), and the same runs are repeated on
the synthesized and final netlists.

Bench runs
----------

The last column of each table names the review rows that a check covers.
Acceptance refers to the statement of work, section 7, targets to its section
4, and sign-off to the checks that its sign-off section asks of the project's
own scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - run
     - what it checks
     - covers
   * - ``+test=workload``
     - Sustained traffic that fills the link. Prints
       ``FIGURE cycles_per_bucket`` over a steady window, against the goal of
       2.80 (2.750 expected). Gives the activity for power.
     - R6, R7, R8, R9
   * - ``+test=skew +ppm=200``
     - Lane skew up to 32 blocks with the far end at +200 ppm. No result is
       lost or reordered. Reads the LANE_STATUS high-water marks over the ring
       and prints ``FIGURE min_buffer_margin``, expected as the plan derives
       it (Elastic buffers).
     - acceptance
   * - ``+test=skew +ppm=-200``
     - The same with the far end at -200 ppm.
     - acceptance
   * - ``+test=reset_core``
     - A core reset alone in mid-traffic and during ring traffic, asserted at
       a random point between core edges while a lookup is offered and
       results are taken. Lookups in flight end with no result.
       ``lkp_ready`` and ``res_valid`` change only at core edges, and stay low
       from the third edge after the assertion until ENABLE is set again. A
       ring read sent during the reset is answered after it. A lookup is
       offered in the first cycle after the reset ends (valid from the second
       core edge after release) and must wait for ENABLE and the link, then
       return its result. The registers read back their reset values. A
       second core reset of four core cycles, the shortest allowed, ends
       before the lanes can answer the pointer-pair clear. After it every
       lane's high-water mark must stay within the lane skew spread plus 8
       blocks, so no lane kept blocks from before the reset.
     - R1, R2, R4, R5, S2, S3
   * - ``+test=reset_rx``
     - Five disruptions of the RX side in mid-traffic, each followed by
       recovery, and the stopped TX clock of reset_tx. First, lane 0 is reset for 8 blocks. Lookups in flight end
       with ``res_error`` in order, and a lookup offered in the first core
       cycle after the lane's reset ends (the second rx_clk edge after
       release) waits for alignment and drain and then returns its result.
       Second, lane 0 is held in reset for a marker interval and 200 blocks,
       so every other lane parks on a marker, fills and overflows. LANE_STATUS
       of lanes 1 to 15 must then read a high-water mark of 64 with the
       overflow bit. Third, with every LANE_STATUS cleared, lane 14 is reset
       twice. The first reset ends 67.5 blocks, about one buffer length,
       before a marker, and the second begins 20 blocks after that marker,
       which is then still in the lane's buffer next to the entries read
       first after the pointer-pair clear. The lane must hunt for the next
       marker with the others, so after recovery no lane may report an
       overflow or a high-water mark above the lane skew spread plus 8
       blocks. Fourth, lane 9 goes silent for 88 core cycles, which must
       take the link down (no beat for 64 cycles) before any other lane can
       overflow. Lane 9 then stays about 48 blocks behind to the end of the
       run. While the lanes hunt again, lane 12 stops for 40 core cycles, so
       a hunting lane finds its buffer empty, and afterwards no lane may
       report an overflow or a high-water mark above 64. Fifth, the result
       port takes nothing from before an 8-block reset of lane 0 until the
       link is back and new lookups are in their passes, so the error
       results of the old lookups are retired between the passes of the new
       ones, and every result must match the reference model.
     - R1, R2, S3
   * - ``+test=reset_tx``
     - The TX reset alone in mid-traffic, with the same checks and a lookup
       offered in the first core cycle after the TX reset ends. Then tx_clk
       stops for 300 ns in mid-traffic. The TX buffer fills, an escalation
       finds the request pipeline stalled, and the link must go down and
       recover.
     - R1, R2, S3
   * - ``+test=reset_ring``
     - A ring reset during ring traffic. ``ring_out_valid`` stays low during
       the reset, and no register changes except by a write the core had
       already taken. The first frame after the reset is offered exactly at
       the third ring_clk edge after ring_rst_n rises and must be served, with
       no second try. Every one of the 64 PROFILE registers is then written
       with STOP_ON_HIT set and read back, and a register read between the
       words of a descriptor half returns the register, not the descriptor.
     - R4, S3
   * - ``+test=backpressure``
     - ``res_ready`` held low until 256 lookups are in flight, so
       ``lkp_ready`` falls, then released. Completions and retirements meet on
       the reorder buffer, and the order holds.
     - R6
   * - ``+test=passes``
     - Profiles of one to four passes, with stop-on-hit set and clear, and
       admissions competing with escalations. The tables are small (TABLE_SIZE
       3 and 4, where the other runs use 7 and 6), so that the size decode is
       seen at other values.
     - R9
   * - ``+test=profile_write``
     - Ring writes to a profile and its descriptors while lookups use them.
       Each pass uses the whole old or the whole new descriptor, and once a
       lookup sees the new one its later passes do too.
     - R9
   * - ``+test=far_end_faults``
     - Three faults of the far end, each followed by recovery. First, in
       traffic, it corrupts one tag. The link goes down, TAG_ERRORS counts
       it, lookups in flight end with ``res_error``, the link recovers, and
       later lookups are right. Then, twice, one single-pass lookup is alone
       in flight and the far end loses its last response: once the request
       itself, taken as if its valid bit were clear, with RESPONSE_TIMEOUT at
       its reset value of 2,048, and once the bucket, sent with the valid bit
       of its header clear, with RESPONSE_TIMEOUT written to 1,000. Only
       markers, idles and empty slots follow. The lookup must end with
       ``res_error`` no sooner than the time-out and no later than the
       time-out plus 48 core cycles after its other bucket left the far end
       (the margin covers the lane skew and the RX and result paths; 32 is
       measured). LINK_DOWNS and TIMEOUTS must each rise by one, and the same
       key must then return its right result once the link is back.
     - R2, R3, S4
   * - ``+test=model_cases``
     - The counterexamples of the protocol models, replayed at the ports (see
       below).
     - R2, R3, R9
   * - ``+test=ring_parity``
     - With the ring idle, a ring reset alone and a core reset alone, each
       after an odd and after an even number of accesses answered by the
       node. The last access before a ring reset is a CLEAR, and the first
       frame after it, at the third ring edge, reads LOOKUPS, which a
       repeated or phantom CLEAR would show as 0. The last access before a
       core reset writes PROFILE 50 or CREDIT_LIMIT, which the reset undoes.
       The first frame after it is sampled at the first ring edge after
       core_rst_n rises, 0.5 ns after the release once (a read) and 6 ns
       after once (a write). Every register and two descriptors are read
       back, no unexpected frame may appear, and lookups run again at the
       end.
     - R4, S5
   * - ``+test=priority_ties``
     - Up to ten directed lookups whose buckets are cleared and then given
       equal-priority hits: two and four entries of one bucket, two and
       three tables of one pass, passes 0 and 1, and passes 1 and 3 over a
       lower pass 2, at priorities 0, 7, 40, 300 and 0xFFFF. Invalid and
       non-matching entries of higher priority sit beside them, and two
       lookups check that a strictly higher later table or pass replaces the
       best. Each result at the port (``res_hit``, ``res_result``,
       ``res_priority``) is compared with the entry that the tie rule of the
       interface specification names, and the reference model must agree.
     - S6

The bench runs the design as built, at TABLES = 2. ``make bench-tables`` builds
it again at TABLES 1 and 3 (``build/bench_t1``, ``build/bench_t3``, with the
define BENCH_TABLES) and repeats workload, passes, model_cases and
priority_ties there, in about 30 seconds with both builds.

.. list-table::
   :header-rows: 1

   * - TABLES
     - workload
     - passes
     - model_cases
     - priority_ties
   * - 1
     - pass, 2.752 cycles per bucket
     - pass
     - pass
     - pass
   * - 3
     - pass, 2.754 cycles per bucket
     - pass
     - pass
     - pass

At TABLES = 3 a pass of three requests takes two TX beats, 3.7 core cycles,
while a lookup can be admitted every 2 cycles. Without the admission wait on
the TX path (review row F6) the TX buffer fills within 250 ns of workload
traffic, the next escalation finds the request pipeline stalled, and the link
goes down with every lookup in flight ending in ``res_error``.

Protocol model cases
--------------------

The run ``+test=model_cases`` replays the cases of the protocol models one
after another, with directed lookups whose keys come from their own seed. Each
case also checks, from the reference model, that the wrong behaviour would
give a result other than the right one, so that it can fail.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - case
     - what the run does
     - what fails on the wrong behaviour
   * - M4
     - Two single-pass lookups are accepted and the far end holds their four
       requests. A core reset follows, placed inside a marker interval so that
       the marker the link aligns on is known. The far end returns the old
       buckets so that they end six beats before 2,050 + 2 x 64 beats after
       that marker. Two lookups of the same profile and other keys are
       offered before ``lkp_ready`` rises, so they are taken in the first
       cycle that it is high, with the old contexts and epoch.
     - ``lkp_ready`` rising before the old buckets have been sent, or more
       than 20 beats after the drain's end, the new results (each a hit that
       the old buckets do not hold), STALE_DROPS other than 4.
   * - M1
     - Five single-pass lookups, all requests at the far end. The last bucket
       of the third lookup goes out with the previous epoch, and the far end
       drops the requests behind it. The same five lookups are offered again
       after the link is up.
     - TAG_ERRORS not up by one, STALE_DROPS changed, LINK_DOWNS not up by
       one, lookups 2 to 4 not ending with ``res_error``, wrong or missing
       results after recovery.
   * - M2
     - CREDIT_LIMIT one short of two passes (3 at TABLES = 2), two
       single-pass lookups back to back.
     - The far end holding more requests than the limit, or the second pass
       reaching the far end before any bucket of the first has left it.
   * - M3
     - A ring write of 1 to CREDIT_LIMIT, then a two-pass lookup that
       escalates and a single-pass one.
     - The write read back as other than 2, the far end holding more than 2,
       a lookup that never completes.
   * - P1
     - Lookup 0 (two passes, first pass missing) and lookup 1 (another
       profile and key). The far end puts an empty slot first, so that lookup
       0's last first-pass bucket is slot A and lookup 1's first header slot
       B of the same beat.
     - Lookup 0's second-pass request addresses at the TX lanes (each
       checked against the model, and against the addresses that lookup 1's
       key or descriptor would give), either result.
   * - P2
     - Lookup 0 (two passes, no stop-on-hit) hits in its first pass with
       priority 9 and escalates. Lookup 1's first bucket follows lookup 0's
       last with 0, 1 or 2 empty slots between them, five times in all.
     - Lookup 0's result, which is its first-pass hit only if the second
       pass merged with the best written back at the escalation.
   * - P3
     - Lookup 0 (two passes, no stop-on-hit) hits in its first pass and
       misses in its second. The far end holds its second pass and lookup
       1's first, then sends them so that lookup 0's last second-pass bucket
       is slot A and lookup 1's first slot B of one group. Three times, at
       every TABLES.
     - Lookup 0's result at the port, which keeps its first-pass hit only if
       the merge took lookup 0's own running best, not the pass register
       reloaded by lookup 1's header.

The slots of P1, P2 and P3 are placed from the table count, so the cases run
at TABLES 1, 2 and 3. P3 is the TABLES = 1 counterexample of the pipeline
model. At the ports the spacing of the two beats in core cycles (one or two)
cannot be chosen, so the three rounds take what the clock phases give.

At TABLES = 2 the ports cannot bring the header read of P2 onto the cycle of
the escalation write. The nearest placement, lookup 1's first header in the
beat after lookup 0's last bucket, puts the header one or two cycles after
the write, and a header in the same beat as the last bucket comes before the
write. The case therefore checks the merge across the nearest placements,
and the port conflict itself is left to the macro port assertion.

Assertions
----------

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - assertion
     - what it checks
     - covers
   * - Gray pointer
     - Every Gray pointer (16 lane write pointers, 16 lane read pointers and
       both TX buffer pointers) changes at most one bit a clock of its domain.
     - R1, R7
   * - reissue loop
     - The request of an escalated pass is written at most 7 cycles after the
       ``bucket_valid`` of the pass's last bucket, cycle 11 of the loop,
       unless the TX buffer is full.
     - R9
   * - macro port conflicts
     - No single-port macro gets more than one access a cycle, and no macro
       sees an unknown address or enable.
     - R6
   * - RX pipeline
     - ``bucket_valid`` comes exactly 3 cycles after the buffer read of the
       slot's last beat.
     - R9
   * - admission under reset
     - No lookup is accepted while the core reset is active. The bench also
       checks at the ports that ``lkp_ready`` and ``res_valid`` change only
       at core edges.
     - R5, S3
   * - expected-tag FIFO
     - The FIFO never overflows or underflows.
     - R3
   * - ring handshake
     - Request and acknowledge follow the four-phase order.
     - R4

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - check
     - what it shows
     - covers
   * - protocol models
     - The request, bucket and result protocol, and the ``pass_seq`` pipeline
       cycle by cycle, are model-checked for ownership, data, order and
       deadlock.
     - R2, R3, R9
   * - four-state reset simulation
     - No control output is unknown after reset.
     - R5
   * - scan shift simulation
     - A pattern shifts through every one of the 32 chains.
     - sign-off
   * - first synthesis at TABLES 1, 2 and 3
     - Cells and area for each value, recorded with the runs.
     - R11
   * - floorplan script and floorplan check
     - Core height against the 84 um columns with halos, legal macro
       orientations, utilization, halos, pin sides, chains and routing
       layers. Each is seen once to fail on a bad outline.
     - R10, S1
   * - routed timing at FF, ``func``
     - Hold on the RX inputs with the lane trees as built.
     - R12
   * - insertion and skew report
     - Insertion and skew of every clock, with each lane tree at 100 ps or
       less at SS.
     - R12
   * - reset path timing
     - The maximum delay from each reset port to its first synchronizer flop,
       and the synchronous reset nets at their domain's period.
     - S3
   * - Gray bus report
     - From routed parasitics, bit-to-bit spread within 200 ps and launch to
       first synchronizer flop within 600 ps on every Gray bus.
     - acceptance
   * - utilization and SLVT share
     - Utilization at the start and SLVT cells at or below 25%.
     - targets
