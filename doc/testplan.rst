Test plan
=========

The block is verified at its ports by a self-checking top-level testbench
written from the interface specification, against a SystemVerilog reference
model of the lookup function. A far-end model in the bench takes the requests
from the TX lanes, returns buckets in request order on the 16 RX lanes with
markers every 2,050 blocks, and can skew the lanes, offset its clock and
corrupt a tag. A ring master in the bench configures the block and reads its
registers. Assertions in the RTL check what the ports cannot see.

Every run checks the following.

- Every result matches the model, in acceptance order, with none lost and none
  extra (tag, hit, result, priority and error).
- ``res_error`` appears only where a link down explains it. Around a link down
  a lookup ends with its right result or with ``res_error``, never with a wrong
  result.
- The far end never holds more requests than CREDIT_LIMIT.
- No port transfers while the logic behind it is in reset.
- Valid is held until ready, and the data does not change while it waits.

Each run has a watchdog and ends with a pass or fail line. All runs together
take under 40 seconds of wall time in the simulator that sign-off uses, and
the same runs are repeated on the synthesized and final netlists.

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
       and prints ``FIGURE min_buffer_margin`` (30 to 32 expected).
     - acceptance
   * - ``+test=skew +ppm=-200``
     - The same with the far end at -200 ppm.
     - acceptance
   * - ``+test=reset_core``
     - A core reset alone in mid-traffic and during ring traffic. Lookups in
       flight end with no result. ``lkp_ready`` and ``res_valid`` stay low
       from the reset until ENABLE is set again. A lookup offered and a ring
       access in the first cycle after the reset ends, then the registers read
       back.
     - R1, R2, R4, R5, S2, S3
   * - ``+test=reset_rx``
     - One RX lane reset alone in mid-traffic. Lookups in flight end with
       ``res_error`` in order, nothing wrong is returned, a lookup offered in
       the first cycle after the reset waits, and traffic resumes after
       alignment and drain.
     - R1, R2, S3
   * - ``+test=reset_tx``
     - The TX reset alone in mid-traffic, with the same checks.
     - R1, R2, S3
   * - ``+test=reset_ring``
     - A ring reset during ring traffic. ``ring_out_valid`` stays low during
       the reset, no register changes except by a write the core had already
       taken, and a ring access in the first cycle after the reset is served.
     - R4, S3
   * - ``+test=backpressure``
     - ``res_ready`` held low until 256 lookups are in flight, so
       ``lkp_ready`` falls, then released. Completions and retirements meet on
       the reorder buffer, and the order holds.
     - R6
   * - ``+test=passes``
     - Profiles of one to four passes, with stop-on-hit set and clear, and
       admissions competing with escalations.
     - R9
   * - ``+test=profile_write``
     - Ring writes to a profile and its descriptors while lookups use them.
       Each pass uses the whole old or the whole new descriptor, and once a
       lookup sees the new one its later passes do too.
     - R9
   * - ``+test=bad_tag``
     - The far end corrupts one tag. The link goes down, TAG_ERRORS counts
       it, lookups in flight end with ``res_error``, the link recovers, and
       later lookups are right.
     - R2, R3

A twelfth run is kept for a counterexample from the protocol models. The
bench runs the design as built, at TABLES = 2. TABLES 1 and 3 are covered by
synthesis and by the plan's budgets, not by simulation.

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
     - No lookup is accepted while the core reset is active.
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
