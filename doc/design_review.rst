Design review
=============

Before design work, the plan was read against the statement of work by
engineers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and each fault below is shown by its failing case.
The plan was changed for every row. Rows R1 to R12 come from the first review.
Rows S1 to S6 come from a second review after the plan changed, and rows F1
to F7 from our own models, runs and checks. S3 replaces
the plan's asynchronous reset assertion and with it the first fix of R5, and
S1 replaces the fix of R10. The fix of S4 went into the RTL after the freeze.
Rows E1 to E10 come from a review of the ECO 1 plan (a bucket address of its
own for each table, release 1.2) by an engineer who read only the statement
of work, the interface specification and that plan, before any patch.
Rows D1 to D10 come from a review of the plan of derivative S45 by an
engineer who read only the statement of work, the interface specification,
the floorplan record and that plan, before any RTL or flow change. Rows V1 to
V7 come from a review of the S45 1.1 plan (balanced chains, spare cells, hold
margin) by an engineer who read only the statement of work, the interface
specification, the S45 plan and its floorplan record, before any flow change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lane 5 is reset in traffic with read pointer 40 and write pointer 45.
       The write pointer clears, five Gray bits change at once, and the core
       settles on an occupancy of 88. It reads 88 stale entries, about 58
       buckets that are compared and returned as valid. A core reset does the
       same to the TX buffer and sends 11 stale requests.
     - high
     - The two halves of a pointer pair are never reset apart. The side in
       reset freezes its pointer, its reset is synchronized across, the other
       side stops, and both pointers clear together under a handshake. An RX
       reset, or a TX reset while the link is up, takes the link down.
     - Bench runs reset_rx, reset_tx and reset_core. Assertion that every
       Gray pointer changes at most one bit a clock.
   * - R2
     - With CREDIT_LIMIT 64, after an RX reset all 64 outstanding buckets
       arrive during the marker hunt and are dropped, so the credits stay at 0
       for good. After a core reset with the credits reloaded at once, about
       93 requests sit at the far end against its limit of 64, and restarted
       epochs and contexts can match stale tags.
     - high
     - After a link down or a core reset the block issues nothing and drops
       every bucket until the link is aligned and 2,050 + 2 x CREDIT_LIMIT
       beats have been read. The credits are then reloaded. The interface
       specification states the bound.
     - Bench runs reset_core, reset_rx and reset_tx, each with a lookup in
       the first cycle after the reset, and the far-end model's check that
       its queue never exceeds CREDIT_LIMIT. The protocol model.
   * - R3
     - Context 17 expects tags (17, table 0) then (17, table 1), and the far
       end echoes (18, table 0). The bucket is merged into context 18,
       context 17 never completes, and 255 admissions later ``lkp_ready``
       falls for good with no error.
     - high
     - An expected-tag FIFO of 128 entries, as deep as the largest credit
       limit. Each header is compared with its head. A header that arrives
       with the FIFO empty is dropped, and any other mismatch, an old epoch
       included, takes the link down (row F1).
       Credits are the limit less the FIFO occupancy.
     - Bench run far_end_faults. The protocol model.
   * - R4
     - With a toggle handshake, req and ack are both 1 after an odd number of
       ring transactions. A ring reset clears req with its address and data,
       and the core runs a phantom write of 0 to register 0. A core reset
       clears ack, and the last write is repeated.
     - high
     - A four-phase handshake, idle while the request is low. A ring reset
       drops the request, and a core reset raises the acknowledge with an
       abort, each seen by the other side through its synchronizer (S5).
     - Bench runs reset_ring and reset_core during ring traffic, each with a
       ring access in the first cycle after the reset and the registers read
       back. Bench run ring_parity.
   * - R5
     - ``core_rst_n`` falls 300 ps after an edge. ``lkp_ready`` stays high to
       the next edge, and a lookup is accepted while ``admit`` is in reset. A
       valid bit behind a closed clock gate misses its synchronous reset and
       sends a stale request after release.
     - medium
     - Every reset is synchronized for assertion and release (S3). The one
       registered core reset that resets ``admit`` and ``rob`` also holds
       ``lkp_ready`` and ``res_valid`` low, so the ports close at the edge at
       which the logic behind them enters reset. Clock gate enables are forced
       on during reset.
     - Bench run reset_core, which checks that no transfer happens while the
       core is in reset. The assertion in ``admit`` that no lookup is accepted
       under reset. The four-state reset simulation.
   * - R6
     - At TABLES = 1 with single-pass lookups, the reorder buffer takes a tag
       write, a result write that needs the tag read back (the macro has no
       write mask) and a retirement read. That is 3 to 4 accesses per 2.75
       cycles, 109 to 145% of one port.
     - high
     - The tag lives in the context. The reorder buffer is written once at
       completion and read once at retirement, 73% at TABLES = 1. Every macro
       port has a budget in the plan at TABLES 1, 2 and 3.
     - Bench run workload at TABLES = 2, and at TABLES = 1 in
       ``make bench-tables``. Assertion on macro port conflicts.
   * - R7
     - Both requests of a TABLES = 2 pass are written in one cycle, and the TX
       write pointer goes from 2 to 4 (Gray 011 to 110, two bits). A tx_clk
       sample reads 111, which is 5, and a stale request from the previous lap
       is sent. The read pointer fails the same way.
     - high
     - One TX buffer entry holds a whole pass (TABLES x 64 bits), so each
       pointer moves at most one step a clock.
     - Assertion that every Gray pointer changes at most one bit a clock.
       Bench run workload.
   * - R8
     - With markers every 2,048 blocks and control blocks only between
       groups, 2 of every 2,048 beats carry no data. A perfect design then
       measures 2.7515 cycles per bucket (2.7520 at -200 ppm), not 2.75.
     - medium
     - Markers every 2,050 blocks (3k + 1), so a full link needs no idles.
       The plan derives 2.750 and 2.751 from the link rate, marker spacing and
       offset. The goal is 2.80 cycles per bucket.
     - Bench run workload, which prints cycles_per_bucket against the goal.
   * - R9
     - The descriptor address {profile, pass + 1} came out of the context word
       being read, so the two reads were serial. With two beats one cycle
       apart the prefetch had no slack, and an admission read in the same
       cycle stretched the reissue loop to 10 cycles.
     - medium
     - Profile and pass travel in the request tag and return in the bucket
       header, so both reads start in the same cycle. The prefetch wins over
       admission reads.
     - Assertion on the reissue loop (at most 11 cycles) on every
       escalation. Bench runs passes and workload, with admissions competing.
   * - R10
     - A north row of four 256x128 macros turned by 90 degrees plus the
       upright reorder buffer needs about 357 um. At TABLES = 1 (about
       6,930 um2 of cells) the core is 351 x 78 um at 62% and 4.5:1, and the
       row does not fit.
     - medium
     - Replaced by S1. No macro is turned. The 256x128 macros stand as
       full-height columns, and the floorplan script stops when the columns
       do not fit the core's height or width with their halos.
     - The floorplan script's check, seen to fail once on an outline that is
       too small. The floorplan check script.
   * - R11
     - Only ``hash_issue`` grows with TABLES. A seeded hash pipeline is about
       3,000 cells, so one table is about 4% of the block, not the third that
       the statement of work expects. Setting TABLES to come nearest 80,000
       cannot work as planned.
     - high
     - Cells are recorded at TABLES 1, 2 and 3 at the first synthesis, and
       TABLES is set nearest 80,000. If the count is still far off, the
       planned size is corrected from the measurement, and no logic is added
       to reach a size.
     - The first synthesis at each TABLES value, recorded with the runs.
   * - R12
     - Lane trees allowed 380 ps at SS are about 211 ps at FF. RX hold counted
       from the pin then needs about 190 ps of delay on each of 1,040 inputs,
       some 11,000 delay cells (14% of the block), in lane channels of about
       240 um2.
     - medium
     - Lane and TX trees are planned at 100 ps or less at SS. The hold rule
       is stated with hold time, uncertainty and derates at FF. Hold cells on
       the RX and macro inputs are counted in the area.
     - Routed timing at FF in ``func`` (hold on the RX inputs). The insertion
       report for each lane clock.
   * - S1
     - The plan turned the four 256x128 macros by 90 degrees (R90). In a
       FinFET process all gates run one way, so a rotated macro cannot be
       manufactured.
     - high
     - Macros are placed upright only (R0, R180, MX or MY). The 256x128
       macros stand as full-height columns outside the lane slots, and a core
       height of at least 84 um plus halos is a sizing condition. The pairs
       sit at the ends of the strip (row F3).
     - The floorplan script's check. The floorplan check script, which
       holds every macro to the legal orientations.
   * - S2
     - After a core reset, lookups were accepted before the block was
       configured again, with the registers at their reset values and the
       descriptor memory possibly never written. Their results were wrong or
       unknown.
     - high
     - CONTROL.ENABLE, cleared by a core reset. ``lkp_ready`` stays low until
       it is set.
     - Bench run reset_core, which offers a lookup in the first cycle after
       the reset and checks that it waits for ENABLE.
   * - S3
     - The reset ports asserted asynchronously. A core reset falling just
       before an edge drove ``lkp_ready`` and ``res_valid`` and the
       synchronous resets with an untimed edge. The ingress logic could go
       metastable, and some registers of a ring write cleared one edge before
       the others, leaving the write half cleared.
     - high
     - Every domain's reset is synchronized for assertion and release. One
       registered reset per domain drives the port gating, the clock gate
       enables and the synchronous resets.
     - Bench runs reset_core, reset_rx, reset_tx and reset_ring. Timing of the
       reset paths, with a maximum delay on each reset input. The sign-off
       crossing check's reset entry, which fails if a raw reset reaches
       anything but a synchronizer (row F4).
   * - S4
     - One lookup is in flight, and the valid bit of its last request is lost
       on the TX lanes, or that of its last bucket header on the RX lanes.
       Correct markers and empty slots follow, and no other traffic. No check
       sees a fault, the tag stays at the head of the expected-tag FIFO, and
       the lookup never ends.
     - high
     - A response time-out on the FIFO head. The count restarts at every
       header and is held while the FIFO is empty. When it reaches
       RESPONSE_TIMEOUT (reset value 2,048 core cycles, above the worst wait
       of 436 cycles plus the far end's latency) the link goes down through
       the usual flush, every lookup in flight ends with ``res_error``, and
       TIMEOUTS counts it.
     - Bench run far_end_faults, which failed on the design before the fix:
       a lost request at the reset value, a lost bucket at 1,000 cycles,
       each ending with ``res_error`` within the time-out plus 48 cycles, and
       the same lookup right after recovery.
   * - S5
     - R4 worked against the RTL. A design in which a core reset makes the
       core perform its last captured access once more, as a toggle
       handshake does after an odd count, passed every other bench run (with
       the node's own assertions taken out), because no run
       chose the count of ring transactions before a reset or made its last
       write one that the reset undoes. The plan also said that each side's
       reset is synchronized into the other side's half, which the RTL does
       not do.
     - medium
     - None in the RTL, which uses the four-phase handshake only. The plan
       now says how a reset reaches the other side, through the request or
       the acknowledge. A run resets each side alone after an odd and an
       even count, with a last write that a repeat would show.
     - Bench run ring_parity, seen to fail on that design (PROFILE 50 reads
       5 after the core reset, CREDIT_LIMIT 100) and on one whose ring reset
       raises the request (LOOKUPS reads 0 after a repeated CLEAR).
   * - S6
     - Equal-priority hits at the ports. Ties were judged only against the
       reference model, which shares the bench's reading of the rule, and
       its own compare check. No run placed a tie in one bucket, across
       tables or across passes, at priority 0 or 0xFFFF, and checked the
       port against the rule of the interface specification.
     - medium
     - None in the RTL, which follows the rule: the lower entry, then the
       earlier table, then the earlier pass wins a tie, and only a strictly
       higher priority replaces the best.
     - Bench run priority_ties, at TABLES 1, 2 and 3. Seen to fail with the
       compare's tie order reversed and with the merge replacing on equal
       priority.
   * - F1
     - The protocol model: the far end returns a bucket of the last lookup in
       a burst with its epoch bits changed. Under the plan's rule the bucket
       is dropped as stale, its tag stays at the head of the expected-tag
       FIFO, the lookup never completes and a credit leaks.
     - high
     - A header of an old epoch while tags are expected takes the link down.
       Only a header that arrives with the FIFO empty is dropped. The far end
       must return its queue within the drain interval, since a core reset
       restarts both the epoch and the context numbers.
     - The protocol model (counterexample M1). Bench runs model_cases and
       far_end_faults.
   * - F2
     - CREDIT_LIMIT 1 at TABLES = 2: a pass needs two credits, so no pass is
       ever issued and every lookup hangs.
     - medium
     - The requests of a pass are issued together, and CREDIT_LIMIT is
       clamped to TABLES..128.
     - The protocol model (counterexample M3). Bench runs model_cases and
       reset_ring, which
       checks the clamp.
   * - F3
     - Trial routes of the first floorplan, with the 256x128 pairs beside the
       centre: the inner context column had to carry the lane words of RX 0
       to 7 over M5 to M7, and global routing overflowed (13,791 overflows,
       1,778 detailed-route violations over one column).
     - medium
     - The pairs stand at the two ends of the strip, pins facing the centre.
       The trial route was clean, and the macro read paths kept +35 ps
       (context) and +58 ps (descriptor) at placement.
     - The trial route of the placed design, recorded in the floorplan run
       record.
   * - F4
     - The reset synchronizer's test bypass was written as a multiplexer.
       Synthesis built it glitch-free, and its redundant term kept the raw
       lane reset on the lane registers' logic, where holding ``test_mode``
       low no longer cut it.
     - medium
     - The bypass is a kit AND gate behind the wrapper, so case analysis on
       ``test_mode`` cuts the raw reset in ``func``.
     - The sign-off crossing check's reset entry.
   * - F5
     - The block measured 42,522 cells, half the planned size. With upright
       columns the core must be at least 88 um high, so at 4.5:1 the start
       utilization is 47.5%, not 62%.
     - low
     - None in the design. The aspect follows the strip's place between the
       PHY and the ingress pipeline and is kept. The utilization target stays
       open, and the plan records the measured size.
     - The floorplan check script, which prints the start utilization.

   * - F6
     - TABLES = 3, sustained lookups with CREDIT_LIMIT 128. A pass of three
       requests takes two TX beats, 3.7 core cycles, while a lookup can be
       admitted every 2 cycles, and the credits allow 42 passes against 8 TX
       buffer entries and 3 hash stages. The buffer fills, the next
       escalation finds the request pipeline stalled, and the link goes down
       within 250 ns of traffic, ending every lookup in flight with
       ``res_error``.
     - high at TABLES = 3
     - A new lookup waits while the hash stages and the TX buffer hold more
       than six passes, a registered condition in ``hash_issue``. The TX
       path then keeps room for escalations at every TABLES and
       CREDIT_LIMIT, and a stopped TX clock still takes the link down.
     - Bench runs workload and passes of ``make bench-tables`` at
       TABLES = 3, and the stopped TX clock in reset_tx and reset_rx.
   * - F7
     - The hash with prefix masks. Every table hashes the same linear fold
       and adds its seed after it, so a pair of keys that shares a bucket in
       one table shares it in the next about four times as often as
       independent hashes would, and in all three tables 3 to 160 times as
       often. Keys with equal folds share a bucket in every table.
     - low
     - None in release 1.1, where each table alone spreads keys as a random
       hash does. Release 1.2 (ECO 1) gives each table a fold of its own and a
       stronger mix, after rows E1 to E10.
     - The hash spread record, ``make hash_spread`` for both releases.
   * - E1
     - Keys one bit apart, for example the src /24 prefixes 10.0.0.0 and
       10.0.1.0 in table 0 at 256 buckets. The fold difference is bit 8, and
       with the plan's three-term step 4 the hash difference in the low byte
       is bit 3 exactly when bit 14 of x is 0, so the pair shares a bucket
       for half of all seeds. Over all 160 one-bit pairs at 256 buckets this
       is 26 times independent hashing in one table, 794 times in tables 0
       and 1 (release 1.1: 256) and 14,746 times in all three.
     - high
     - Step 4 with seven terms, ``y ^ rotl(y, 2) ^ rotl(y, 8) ^ rotl(y, 12)
       ^ rotl(y, 18) ^ rotl(y, 24) ^ rotl(y, 26)``. Each of the four step 3
       differences of a one-bit fold difference then keeps a bit in the low
       6 bits, so no pair one bit apart shares a bucket at 64 buckets or
       more. The review's five-term step 4 still failed at 64 and 128
       buckets (five taps leave a gap of seven bits) and gave pairs two bits
       apart 132 times independent hashing in two tables at 1,024 buckets;
       the seven-term one gives at most 1.3 times.
     - The exact one-bit check and the spread targets of ``make
       hash_spread`` (hash spread record).
   * - E2
     - Seed 0 (or all ones) in every table, a mask that keeps one word.
       Steps 3 and 4 commute with rotation, so each table's hash is a
       rotation of table 0's (seed 0, w1 = 0xcb5151ef: h1 = rotl(h0, 1),
       h2 = rotl(h0, 25)). With a dst /24 mask at 256 buckets keys share
       tables 0 and 1 128 times as often as independent hashes.
     - medium
     - Tables 1 and 2 XOR the constants 0x6A09E667 and 0xBB67AE85 into the
       seed, at no cost in logic. The interface specification asks for random
       seeds.
     - The fixed-seed draws (all zeros, all ones) of ``make hash_spread``.
   * - E3
     - The plan claimed the release 1.1 depth for the new mix. Each output
       bit depends on 9 bits of x (8 in release 1.1), which needs four levels
       of two-input gates and five with the size mask, against four.
     - low
     - Plan corrected: two levels more, with 21 bits of x per output bit
       once E1 is fixed. The ECO's timing stage must close it.
     - ECO record, slack per stage before and after the timing repair.
   * - E4
     - Table 1's new fold adds a second load to every masked key bit on the
       path with the least slack (``first_mixed``, +27.3 ps), and the new
       cells go into gaps with every other cell locked. The plan checked
       depth only.
     - medium
     - The ECO's timing stage repairs the copied cones on the routed
       database, and the record gives the slack of each stage.
     - ECO record, sign-off timing of release 1.2.
   * - E5
     - Software cannot tell release 1.2 from 1.1: ID reads 0x0A7C01nn in
       both. With full mask, seed 0x9E3779B9 and N = 12, release 1.1 gives
       offset 0xfeb in both tables and release 1.2 others, so a rule placed by
       1.1 software is never found on a 1.2 part, without an error.
     - high
     - None in the block. The ECO may change only the hash and issue unit,
       and ID lies in the configuration registers. The interface
       specification and the integration notes say that software must take
       the release from the part's documentation.
     - None; listed open in the README.
   * - E6
     - The interface specification still gave only the release 1.1 bucket
       address, so a testbench written from it would check 1.1 addresses on
       a 1.2 part.
     - medium
     - The specification gives the release 1.2 function and the release 1.1
       function beside it.
     - Patched reference model against the specification's cases (hand-worked
       hash cases of the patched bench).
   * - E7
     - The plan named no figure that the new hash must meet, so the spread
       check had nothing to fail on.
     - medium
     - Targets added to the plan: shared pairs at most 1.25 times the
       baseline (or the baseline's largest draw below 5 pairs) and load
       spread within 5%, per mask, size and table count.
     - Verdict lines of ``make hash_spread``.
   * - E8
     - Release 1.1's ``y ^ rotl(y, 16)`` has rank 16, not 31: the upper half
       of h equals the lower half, so a release 1.1 table of N = 17 or more
       reaches only 2^16 buckets.
     - low
     - Recorded in the interface specification and the integration notes.
       Release 1.2's step 4 has rank 32.
     - Rank computation in the hash spread record.
   * - E9
     - Step 3 is not a permutation: over all 2^32 inputs it reaches 51.2% of
       values, so x = 0x004104a0 and x = 0x00200ca3 share a bucket at every N.
     - low
     - Recorded in the plan. It shows only as full-width collisions, and the
       spread targets hold.
     - None beyond the spread targets.
   * - E10
     - Table 2's rotations exist only at TABLES = 3, and the bench, the
       routed netlist and the proof run at TABLES = 2, so swapped rotations in
       table 2 pass every check the plan listed.
     - low
     - A hand-worked case for table 2 in the patched bench, and the patched
       bench runs at TABLES 1 and 3 as well.
     - ``make eco1_bench_tables``; hash spread model agreement over three
       tables.
   * - D1
     - S45's first ID, 0x0A7C4522, puts 0x22 in the low byte, which the
       register map gives as TABLES. Software that reads TABLES = 34 loops
       its TABLE_BASE writes into TABLE_SIZE and PROFILE and its seed writes
       into the next descriptor's mask.
     - high
     - The low byte stays TABLES, and the part code in bits 15 to 8 names the
       part and its bucket address (0x45, release 1.2's). S45 reads
       0x0A7C4502. The interface specification lists the ID of each release.
     - The derivative's bench reads ID over the ring and requires 0x0A7C45 in
       bits 31 to 8 and TABLES in bits 7 to 0.
   * - D2
     - S45 has 25 macros against the statement of work's 21, and draws
       68 mW of macro power against 60, and the plan did not say so.
     - medium
     - The plan states that S45 is a derivative part with a macro list of its
       own and limits locked apart, and that the statement of work's list
       stays that of releases 1.1 and 1.2.
     - The floorplan check counts 25 macros on S45 and 21 on release 1.1.
   * - D3
     - The plan named no sign-off configuration for S45, which is neither the
       released design nor an ECO of it.
     - medium
     - ``signoff/oloron_atcam_s45.toml`` includes only the derivative's locked
       limits, and ``make signoff`` runs it beside the two releases.
     - ``make signoff``, with SIGNOFF PASS for all three configurations.
   * - D4
     - With the reorder buffer at the north edge of the centre, the band above
       the stores was cut into two halves of 95.84 x 33 um. At least 680 lane
       and key bits would then cross the buffer on M6 alone (about 610
       tracks), and the compare and hash could not sit beside both store
       groups.
     - medium
     - The reorder buffer stands on the south edge in line with the stores,
       so the band runs unbroken, and the TX pins stand over the centre's
       channel. No unit is fenced, and the placer puts the compare and hash
       near the centre.
     - Placement and global route of S45, and the SS report of the store reads
       into the hash and compare (S45 run record).
   * - D5
     - The macro power density rises 1.33 times under a 256x64 against a
       256x128 and 1.19 times in the narrower lane slots. Scaling release
       1.2's drop gives up to 2.2% on an unchanged grid.
     - medium
     - The drop is measured on the first routed layout, and the macros' M5
       grid is tightened above 1.8% on either rail. The plan's grid text now
       matches the settings.
     - Sign-off's static IR drop on S45 with 2 mW per lane buffer and 4 mW per
       256x64.
   * - D6
     - The plan's rounded sections summed to 347.20 um in a core of
       347.17 um, and its rounded origins lay off the site and M4 grids.
     - low
     - The slots take what the other sections leave, and every macro origin
       is snapped to the site grid in x and the M4 grid in y.
     - The floorplan check on S45 tests every macro origin against both
       grids.
   * - D7
     - The arrangement table gave the rejected arrangement a wider centre. With
       equal centres both two-tier arrangements give the same slots, so the
       stated reason for the choice did not hold.
     - low
     - The table now uses one centre and gives the real trade, lane word
       against store read, and the choice rests on the store reads, which
       release 1.2 found scarcer.
     - S45 run record: setup of the store reads and of the lane words.
   * - D8
     - The die goal of 28,850 um2 had no source in the plan. Against release
       1.1's 28,600 um2 the S45 die of 28,660 um2 fails.
     - low
     - The plan cites the derivative's locked limits, where the goal is
       derived at 62% and 4.5:1 with the 2.16 um ring.
     - Sign-off's die area goal on S45 and the floorplan check, which reads
       the goal from the layout's limits file.
   * - D9
     - The plan claimed 9 of 11 reissue cycles and that only cycle 2 grows,
       without a table, while the store reads into the hash also move.
     - low
     - The plan gives the loop's cycles with their worst wires in both
       layouts.
     - The bench's escalation assertion (request at most 7 cycles after the
       last bucket) on the derivative's RTL and routed netlist, and the SS
       report.
   * - D10
     - The plan said that S45's views were those of release 1.2, but the die
       changes from 320.17 x 88.56 to 351.49 x 81.54 um and every pin moves.
     - low
     - The integration notes give S45's outline and pin positions. Its ports,
       constraints and port budgets are release 1.2's, and its abstract and
       timing views are its own.
     - ``views/s45`` with the sign-off command's rebuilt check.
   * - V1
     - The plan set the scan outputs on core_clk before ``func.sdc`` was read,
       and ``ports.sdc`` then set ``scan_out[0]`` to ``scan_out[17]`` on the
       lane, TX and ring clocks again. In shift, with 1 ns of hold uncertainty
       between clocks, ``scan_out[0]`` would miss hold by about 0.85 ns.
     - high
     - ``ports.sdc`` takes the chains' end clock from a variable that the
       S45 1.1 mode files set before they read the mode's file, so each
       output delay is set once, on core_clk.
     - Sign-off slack of S45 1.1 in both modes, whose scan output paths end
       on core_clk (output_setup and output_hold items).
   * - V2
     - Spare flops stitched with the rest would make chains of 389 and fail
       the count of 12,388; left out, they and the 18 latches would fail the
       rule that every other register is a synchronizer stage.
     - medium
     - Spares are named ``spare_*``, created after stitching and left out of
       the chains. The floorplan check follows chains through lockup latches
       and requires one at each change of domain, on the launching clock.
     - Floorplan check on the placed S45 1.1 layout, seen to fail on a copy
       with one lockup latch taken out.
   * - V3
     - A cluster needs 7.8 um of row, and the lane strips (2.95 um) and store
       channels (6.48 um) are narrower, so snapping a cluster there moves it
       into the band. The bottom of a descriptor channel then lies 44 um or
       more from every spare. The plan's 26 um figure named no metric.
     - medium
     - Every cell of a cluster starts at the cluster's point and the
       detailed placer spreads them over the nearest rows. One cluster per
       lane buffer and one per store or centre channel, 33 in all. The metric
       is Euclidean, from row points to cell centres.
     - Own spare check on the final layout (largest distance per kind), seen
       to fail on S45 1.0 and on a copy without one cluster's XOR gates.
   * - V4
     - ``scan_en`` is held by case analysis in both modes, so its change
       between shift and capture is never timed. A lane clock pin 1 ns late
       could see the new value on an edge that should still shift.
     - medium
     - An own timing script times ``scan_en`` to every SE pin at SS and FF
       without case analysis, and the integration notes give the window in
       which the tester may change it.
     - ``make s451_scan_enable`` on the routed layout.
   * - V5
     - Without ``crossings.sdc`` in shift, the reset ports' paths into the
       reset synchronizers' first stages would be timed for hold against
       their own clocks with a minimum delay of 0, and miss by about 20 ps.
     - medium
     - The shift exception ends on every path into a synchronizer's first
       stage, from any source, the reset ports included.
     - Sign-off hold in shift at FF.
   * - V6
     - The plan's lockup formula subtracted the latch and wire delay from the
       hold margin, where they add to it, and said nothing of the latch
       landing on another leaf than the flop before it.
     - low
     - Formula corrected (4.03 ns at FF with the capture 1 ns late). The path
       into the latch is a same-clock hold path that the func repair covers.
     - Sign-off slack in shift, and the scan shift simulation with the other
       clock pins 1 ns late and 1 ns early against core_clk.
   * - V7
     - The plan gave 0.1 uW for a spare flop's clock pin, where the Liberty
       energy gives about 1.2 uW at 1.475 GHz.
     - low
     - Figure corrected: about 30 uW for the 33 spare flops.
     - The power by group in the S45 1.1 record.

Rows W1 to W13 come from a review of the S45 1.2 ECO plan by an engineer who
read only the statement of work, the interface specification, S45 1.1's run
and release records, the S45 1.1 part of the S45 plan, and the ECO plan with
its spare list. The ECO stage had already been written and run once on that
plan. Its findings changed the spare list (W10) and the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Writes of 0, 1, 511, 512, 513, 0xFFFF and 0xFFFF0000 evaluated gate by
       gate: 0, 1, 511 and 0xFFFF0000 give ``any_9_15`` 0 and
       ``next_bit_9`` 1, so bits 8 to 0 store 0 and bit 9 stores 1 (512);
       512, 513 and 0xFFFF store themselves. Bit 11 is untouched. No failure.
     - none
     - None.
     - Bench run ``s452_register`` on the RTL and on the routed netlist, and
       the netlist proof against the patched synthesis.
   * - W2
     - A write during a running count loads all 16 bits on one edge, and the
       counter compares with the new value from the next cycle. A write of
       100 at count 300 takes the link down at 514 cycles. The plan did not
       say that the compare is unchanged.
     - none
     - The plan says that the counter and compare are S45 1.1's.
     - Bench run ``s452_timeout`` (time-out written as 1).
   * - W3
     - Busy and error responses never reach the core, so the new enables stay
       low and D equals Q. The write response still carries the data as
       sent. No failure.
     - none
     - None.
     - Bench run ``s452_register`` (write responses).
   * - W4
     - Bit 9's new data input is 1 whenever the capture register holds 0, so
       its reset to 0 now rests on its enable having the reset folded in. The
       plan argued the reset for bits 8 to 0 only. A ring reset resets no
       register.
     - none
     - The plan gives the bit 9 argument.
     - Bench run ``s452_register`` (read-back after a core and a ring reset)
       and the reset check on the routed netlist.
   * - W5
     - Shift is unchanged, but capture changes at eleven flops, so patterns
       from S45 1.1's netlist mismatch on every S45 1.2 die. The capture
       register's outputs also carry chain hops and are routed again.
     - low
     - The plan and the hand-off notes say that patterns come from S45 1.2's
       netlist. Sign-off timing in shift covers the rerouted hops.
     - Scan shift simulation on the routed netlist with skewed clock pins;
       sign-off slack in shift at SS and FF.
   * - W6
     - The plan's rule that "an AOI21 or OAI21 with one input tied low is a
       NAND2" holds only for AOI21's B and OAI21's A2: A1 of an AOI21 tied
       low gives an inverter and B of an OAI21 a constant 1. The list itself
       is right, and no input floats.
     - none
     - The plan names the pins.
     - Netlist proof against the patched synthesis; sign-off's structure and
       LVS checks.
   * - W7
     - ``any_9_15`` is an AOI21 driving 31 um, the slowest stage of the new
       paths. By the plan's rates about 60 to 115 ps of setup slack remain,
       and hold on the new paths is fine.
     - low
     - A spare BUFx2 of cluster 22 can drive the net if slew or slack is low.
     - Sign-off slack and slew at SS and hold at FF on the ECO's extraction.
   * - W8
     - The AND5's E input is the inverted ``hit_id_q``, 1 in every other read,
       so holding it at 1 changes bit 8 of the ID read only. The ID reads
       0x0A7C4402 in both modes. No failure.
     - none
     - None.
     - Bench run ``s452_register`` (ID read) on the RTL and the routed
       netlist; netlist proof.
   * - W9
     - The plan said that the proof after the ECO covers the points outside
       ``u_config``, which leaves the eleven rewired points unproved, and the
       ECO rests on netlist facts (which pin is the enable, where the reset
       sits, QN polarity). A reset in bit 9's old data net would reset the
       part to 0x0A00 unseen.
     - medium
     - The routed netlist is proved equal to the patched synthesis at every
       point, and the patched synthesis equal to the patched RTL.
     - ``make s452_equiv`` and the sign-off command's equivalence checks on
       the routed netlist.
   * - W10
     - The ECO took all four AO22 of clusters 22 and 23. A top-row point at
       (205.2, 79.0) um then lies 47.4 um from the nearest AO22, beyond the
       kit's reach of 40 um. The spare check on the first ECO layout read
       exactly that and failed.
     - medium
     - ``write_low_nr`` is a NAND2 and an inverter of cluster 23, so that an
       AO22 stays there. The largest distance is then 34.8 um (NAND2).
     - The spare check on the ECO's final layout, with the ECO's spares
       counted as used.
   * - W11
     - The plan named no sign-off configuration with a ``[frozen]`` table and
       no test patch. A bench that checks the ID would fail against 0x44,
       and a test that writes a time-out below 512 would wait 514 cycles.
     - medium
     - The plan's verification section names the configuration, the patch
       with its runs and the repeated checks.
     - ``make signoff`` with S45 1.2; the patched bench on the RTL and the
       routed netlist.
   * - W12
     - The plan's slack range left out ``rdata_q[8]`` (41.1 ps), and "hold
       only gains delay" fails for rerouted nets whose other sinks see
       shorter wires or more load.
     - low
     - Range corrected; every path through the rerouted nets is timed again
       rather than argued.
     - Sign-off slack in both modes at SS and FF, and the changed paths'
       slack in the run record.
   * - W13
     - At 512 the PHY and far end keep 76 cycles (51.5 ns), so the floor only
       removes values that no far end can meet. The plan overclaimed.
     - low
     - The plan and the interface specification say so.
     - None needed beyond W1.

The review also listed figures that the plan had left open (the bucket field
layout, the hash, the ring frame format and the far-end latency). All but the
far-end latency are now fixed in the interface specification. The credit
limit covers the far-end latency, and the plan gives the bound.
