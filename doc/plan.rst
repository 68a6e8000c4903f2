Oloron-ATCAM design plan
========================

Oloron-ATCAM is the algorithmic TCAM lookup sequencer of the switch. It takes
ACL lookups from the ingress pipeline, reads candidate buckets from an external
serial SRAM over two TX lanes and sixteen RX lanes, compares every entry of
each pass, escalates misses and returns one result per lookup in request
order. It is one flat block in ASAP7, ``oloron_atcam``, with core_clk at
1.475 GHz, about 42,500 cells and 21 SRAM macros. The sizing parameter
``TABLES``, the number of candidate tables per pass, is 2 within a range of 1
to 3. What is seen at the ports and registers is given in the interface
specification and not repeated here.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - source
     - setup / hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 677.9 ps (1.475 GHz)
     - switch core PLL
     - 20 / 8 ps
   * - ``rx_clk_0`` to ``rx_clk_15``
     - ``rx_clk[n]``
     - 1,242.1 ps (804.9 MHz + 200 ppm)
     - the lane's CDR
     - 35 / 8 ps
   * - ``tx_clk``
     - ``tx_clk``
     - 1,242.3 ps (804.9 MHz)
     - PHY transmit PLL
     - 35 / 8 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns (100 MHz)
     - configuration ring
     - 20 / 8 ps

All 19 clocks are asynchronous to each other. The lane clocks are timed at the
fast end of their range. On-chip variation is 5% on cells and nets, and 10% on
the macros, which have only a typical Liberty view.

There are two modes. In ``func`` every clock runs as above. In ``shift`` the
PHY drives every clock pin from the 100 MHz test clock. We keep the same clock
names there, each at 10 ns, and keep the domains apart exactly as in ``func``,
so every scan chain stays inside one domain and every path between domains
is a bounded crossing in both modes.

Resets
------

Each domain has its own active-low reset port: ``core_rst_n``,
``rx_rst_n[15:0]``, ``tx_rst_n`` and ``ring_rst_n``. Each port goes through a
two-flop synchronizer on its own clock for both assertion and release. In
``func`` no register and no output sees a reset port without a clock edge in
between.

The synchronizer's output is the one registered reset of its domain. The same
signal resets the domain's registers synchronously, closes the domain's ports
(``lkp_ready`` and ``res_valid`` in the core, ``ring_out_valid`` in the ring)
and forces the domain's clock gate enables on. Because a port closes at the
very edge at which the logic behind it enters reset, no port accepts a
transfer while that logic is in reset. The forced clock gates let every valid
bit behind a gate see its reset. Registers use synchronous reset or none,
because ASAP7 has no scan flop with an asynchronous reset.

Synchronized assertion takes two or three edges, and a domain enters reset only
while its clock runs. The port must therefore be held low for at least four
cycles of a running clock. In ``shift`` the ``test_mode`` input selects the
inverted port in place of the synchronizer, so the tester controls reset
directly.

The reset port to the first synchronizer flop is bounded like any other
crossing (600 ps, hold not checked). From the synchronizer on, the reset is an
ordinary synchronous net timed at the domain's period. In the core it reaches
every register along the strip, so it is buffered as a tree that must fit in
677.9 ps.

A reset of one domain alone leaves the others running. Two rules make that
safe.

- The two halves of a pointer pair are never reset apart. The domain being
  reset freezes its pointer, its reset is synchronized into the other domain,
  that side stops, and both pointers clear together under a handshake. An RX
  reset, or a TX reset while the link is up, then takes the link down.
- A core reset clears CONTROL.ENABLE, and ``lkp_ready`` stays low until
  software sets it again. Without it, lookups would be accepted with every
  register at its reset value and, after power-up, an unwritten descriptor
  memory.

The ring crosses into the core by a four-phase request and acknowledge
handshake that is idle while the request is low. A reset reaches the other
side only through these two lines, each behind its two-flop synchronizer. A
ring reset drops the request, and a transaction that the core has already
taken completes there with its response lost. A core reset raises the
acknowledge with an abort flag unless a response is already waiting, and the
ring side then raises its request again once the core is idle, so the
transaction is performed after the reset. Neither reset starts a transaction,
and since both lines are low between transactions, the number of transactions
before a reset does not matter.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - unit
     - domain
     - function
   * - ``rx_lane`` x16
     - rx_clk n and core
     - input registers, write pointer in Gray code, elastic buffer (one 64x64
       two-clock macro with the control flag in a 64x1 register column),
       pointer synchronizers, occupancy, high-water mark and overflow flag
   * - ``deskew``
     - core
     - marker hunt and alignment, lockstep read of the 16 buffers, lane
       agreement checks, the 1,024-bit core word
   * - ``bucket_gearbox``
     - core
     - three beats into two bucket slots, header tag at a slot's first beat
   * - ``compare``
     - core
     - ternary match of four entries, best entry of the bucket by priority
   * - ``pass_seq``
     - core
     - context store, pass merge, escalation, expected-tag FIFO, epoch,
       credits, response time-out, link-down flush and drain
   * - ``hash_issue``
     - core
     - key masking and one seeded hash pipeline per table, escalations ahead
       of new lookups, requests into the TX buffer
   * - ``profile_table``
     - core
     - pass descriptors, mask and seeds at address {profile, pass}
   * - ``admit``
     - core
     - lookup acceptance, context and reorder slot allocation
   * - ``rob``
     - core
     - reorder buffer, in-order retirement onto the result port
   * - ``tx_buffer``
     - core to tx_clk
     - asynchronous FIFO in registers, 8 entries of one pass (TABLES x 64
       bits) each, Gray pointers
   * - ``tx_lane``
     - tx_clk
     - lane framing, markers, idles and requests in lane order
   * - ``ring_node``, ``config_regs``
     - ring_clk and core
     - ring frames, the handshake into the core, the register map

``TABLES`` replicates only the hash pipeline and request former, the TX buffer
entry width and the pass merge. The link, lanes, gearbox and compare are fixed
by the link rate. The first synthesis (commit dfe8b58, slow corner) gave:

.. list-table::
   :header-rows: 1

   * - TABLES
     - cells
     - registers
     - cell area
   * - 1
     - 44,540
     - 13,275
     - 6,706 um2
   * - 2
     - 42,522
     - 12,958
     - 6,479 um2
   * - 3
     - 43,035
     - 13,332
     - 6,623 um2

A table adds about 128 registers to the hash pipeline and 512 to the TX
buffer, while ``pass_seq`` shrinks as TABLES grows, because its expected-tag
FIFO holds one entry a pass. The three sizes lie within 5% of each other, and
none comes near the 80,000 cells that the statement of work planned. By the
rule of the design review the value nearest 80,000 would be 1, but it gains
2,000 cells against a context store then 73% busy and 120 ps more of
synthesis slack lost. We keep TABLES = 2 and correct the planned size to the
measured 42,500 cells (6,480 um2 of cells and 9,861 um2 of macros by their
Liberty areas). No logic is added to reach a size.

A lookup reads its context once per pass, at the header of the pass's first
bucket, because the pass's buckets arrive back to back. Profile and pass come
back in the echoed tag, so the next pass's descriptor read starts in the same
cycle as the context read. Both results are held until the pass ends.

Link rate and throughput
------------------------

A lane carries one 64-bit block per lane clock, so the 16 lanes bring one
1,024-bit beat per clock. A bucket is 1,536 bits, or 1.5 beats.

.. list-table::
   :header-rows: 1

   * - step
     - arithmetic
     - core cycles per bucket
   * - core cycles per lane clock
     - 1,475 / 804.9
     - 1.8325 per beat
   * - without markers
     - 1.5 x 1.8325
     - 2.7488
   * - one marker every 2,050 blocks
     - 2.7488 x 2,050 / 2,049
     - 2.7501
   * - far end at -200 ppm
     - 2.7501 / (1 - 0.0002)
     - 2.7507

Markers come every 2,050 blocks, so 2,049 data blocks (683 groups of three
beats) lie between them and a full link needs no idles. A marker spacing of
2,048 would force two idle beats per interval and cost 0.05% of throughput,
which is why the spacing is 3k + 1.

The link therefore delivers a bucket every 2.750 core cycles, and every 2.751
with the far end at -200 ppm. The specification's goal is 2.80 cycles per
bucket, 1.8% above the slow case. The compare and merge can take a bucket
every cycle, so the figure that the workload run measures is set by the link
and the far end, not by the pipeline.

Each pass reads one bucket per table, so a pass takes TABLES x 2.750 cycles:
2.75 at TABLES = 1, 5.50 at TABLES = 2 and 8.25 at TABLES = 3.

Elastic buffers
---------------

Each lane's buffer is written at its own rx_clk and read by the core. The core
reads the 16 buffers in lockstep once every lane has two blocks waiting,
because the read reaches the lanes a cycle after it is decided. So the latest
lane sets the pace and the earliest lane's buffer holds the skew. The core can
read one entry a cycle, 1.83 times the lane rate, so the latest lane's buffer
runs nearly empty.

The 200 ppm offset does not accumulate. The 16 lanes are recovered from one
far-end clock, so their long-run rates are equal, and the offset only changes
how fast the core must drain, which it does with 83% to spare. Wander between
two lanes' CDRs within one marker interval is at most 2,050 x 400 ppm = 0.82
block, for which we allow one entry.

.. list-table:: Worst occupancy of the earliest lane at 32 blocks of skew
   :header-rows: 1
   :widths: 70 15 15

   * - contribution
     - entries
     - total
   * - lane-to-lane skew
     - 32
     - 32
   * - the latest lane's own entries when it is read: two blocks waiting for
       the lockstep read, and a third that can be seen before the read takes
       effect (the latest lanes' marks read 3 in the skew runs)
     - 3
     - 35
   * - write pointer synchronizer, launch plus two core flops, 3 core cycles
       (2.03 ns, 1.64 lane clocks) before the latest lane's beat is seen
     - 2
     - 37
   * - prefetch, one entry read ahead into the lane output register
     - 1
     - 38
   * - CDR wander within a marker interval
     - 1
     - 39
   * - read pointer synchronizer back to the lane, three lane clocks, seen only
       by the overflow check on the write side
     - 3
     - 42

The true occupancy is expected to peak at about 39 entries and the write
side's view at 42, against a depth of 64. The margin is 22 entries (34%), so
the buffers would still hold about 54 blocks of skew. The high-water mark in
LANE_STATUS counts from the synchronized write pointer to the read pointer, so
it leaves out the synchronizer's two entries and the prefetched one. It reads
35 in the skew runs, at 32 blocks of skew and +-200 ppm with no CDR wander,
and the testbench reports 64 minus the largest mark, 29, as the minimum
buffer margin.

Credits, expected tags and drain
--------------------------------

Every issued tag enters the expected-tag FIFO, which holds 128 tags, the
largest CREDIT_LIMIT. A pass is issued only when all its TABLES requests fit
under the limit, so the far end never holds more than CREDIT_LIMIT requests
and no credit can leak. CREDIT_LIMIT must therefore be at least TABLES.

To keep the link full, the credits must cover the round trip at the bucket
rate. A bucket arrives every 2.750 x 677.9 ps = 1.864 ns, so

   CREDIT_LIMIT >= round trip / 1.864 ns.

The reset value of 64 covers 119 ns, and the largest value of 128 covers
239 ns. Our own share of the round trip is about 11 ns (TX buffer
synchronizer and framing, about 6 ns, then the RX input register, the write
pointer synchronizer and the three pipeline cycles to the bucket register,
about 5 ns), plus the lane skew, up to 32 blocks or 40 ns. At the reset value
that leaves about 68 ns for the PHY in both directions and the far end's
SRAM. These figures are estimates until the far end's latency is known.

After a link down or a core reset the block issues nothing and drops every
bucket until the link is aligned and 2,050 + 2 x CREDIT_LIMIT beats have been
read, as the interface specification states. The far end's queue holds at
most CREDIT_LIMIT buckets, 1.5 x CREDIT_LIMIT beats, and the marker interval
covers its latency.

.. list-table:: Drain interval after alignment
   :header-rows: 1

   * - CREDIT_LIMIT
     - beats
     - core cycles (x 1.8325)
     - time
   * - 64
     - 2,178
     - 3,991
     - 2.71 us
   * - 128
     - 2,306
     - 4,226
     - 2.86 us

The marker hunt before alignment takes up to one marker interval plus the
skew, 2,082 blocks or 2.59 us, so ``lkp_ready`` rises within about 5.5 us of a
link down.

Response time-out
-----------------

A request or a bucket header can be lost on the link with every marker and
slot still in order. Its tag then stays at the head of the expected-tag FIFO,
and the lookup would never end. ``pass_seq`` therefore counts the cycles
since the last bucket header, or since the push into an empty FIFO, and takes
the link down through the usual flush when the count passes RESPONSE_TIMEOUT.
Every lookup in flight then ends with ``res_error`` and the link recovers as
after any other fault. The count is 16 bits wide and its compare is
registered, so it adds one flop to the OR that forms the link down and
nothing to the tag check.

The time-out must exceed the longest wait that a correct far end can cause.
We bound that wait as if the head's request still had a full far-end queue
ahead of it, so the figure also holds for a far end or PHY that returns its
queue in bursts.

.. list-table:: Longest wait for the head's bucket, besides the far end's SRAM and the PHY
   :header-rows: 1
   :widths: 70 15 15

   * - contribution
     - core cycles
     - total
   * - the block's own share of the round trip (see above), about 11 ns
     - 16
     - 16
   * - lane skew, 32 blocks at -200 ppm
     - 59
     - 75
   * - a full far-end queue ahead, 128 buckets at 2.751 cycles
     - 352
     - 427
   * - a marker, the gap before it and a slot B header, 4 beats
     - 7
     - 434
   * - restart and registered compare
     - 2
     - 436

The 200 ppm offset changes the total by less than one cycle. At the reset
value of 2,048 cycles (1.39 us) the PHY in both directions and the far end's
SRAM may take 1,612 cycles, 1.09 us. A far end that needs more than about
190 ns already costs throughput at the largest CREDIT_LIMIT, so the reset
value leaves more than five times that. The largest value, 65,535 cycles,
covers 44 us. After a loss, ``lkp_ready`` rises within the time-out, the
hunt and the drain, about 6.8 us at the reset values.

Reissue loop
------------

The reissue loop runs from the read of a pass's last lane word to the next
pass's request in the TX buffer. The specification fixes it at 11 core cycles
at most without contention. We plan 9.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 1
     - elastic buffer read of the slot's last beat into the lane output
       register
   * - 2
     - transport along the strip and deskew into the core word register
   * - 3
     - gearbox into the bucket register (``bucket_valid`` is high in cycle 4)
   * - 4
     - compare and in-bucket priority select
   * - 5
     - merge with the pass and context best, escalation decision
   * - 6
     - key masked with the prefetched descriptor
   * - 7, 8
     - hash
   * - 9
     - request formed and written to the TX buffer

The context read and the descriptor prefetch are issued on the header of the
pass's first bucket, at least one cycle before its ``bucket_valid``, so their
data is waiting in cycles 5 and 6. An escalation wins the descriptor port and
the issue slot over a new lookup, so admissions cannot stretch the loop. A new
lookup also waits while the three hash stages and the TX buffer hold more than
six passes. At TABLES = 3 a pass takes two TX beats (3.7 core cycles) against
one admission every 2 cycles, and without that wait admissions would fill all
eleven places ahead of an escalation. The count is registered, two cycles old,
and one more admission can follow it, so an escalation always finds a place
while the TX lanes run. The two spare cycles are for wire found at placement,
not for new logic. An
assertion checks every escalation: the request is written at most 7 cycles
after the ``bucket_valid`` of the pass's last bucket unless the TX buffer is
full.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_rx_lane[n].u_lane.u_buffer`` x16
     - fakeregfile_64x64
     - 8.36 x 28
     - lane elastic buffers, write on rx_clk n, read on core_clk
   * - ``u_pass_seq.u_context_lo``, ``_hi``
     - fakeram_256x128
     - 16.72 x 84
     - context store, 256 bits a lookup
   * - ``u_profile_table.u_descriptor_lo``, ``_hi``
     - fakeram_256x128
     - 16.72 x 84
     - pass descriptors
   * - ``u_rob.u_store``
     - fakeram_256x64
     - 16.72 x 42
     - reorder buffer

Each macro sits behind a wrapper with our own behavioural model, because the
shipped models have other ports or OR their writes. Pins are on one long
edge, on M4. With the 10% derate we take clock-to-output as about 240 ps,
setup 50 ps and hold 50 ps. These rest on a typical-only view and are
estimates.

The 256-word macros are single-port, so each is budgeted at full link rate.
A lookup of P passes uses the context 2P times (an admission write, P reads
and P - 1 escalation writes), the descriptor memory P times, and the reorder
buffer twice (a completion write and a retirement read). A pass takes
2.75 x TABLES cycles, and single-pass lookups are the worst case for the
reorder buffer.

.. list-table:: Port use at full link rate
   :header-rows: 1

   * - macro
     - accesses per pass
     - TABLES = 1
     - TABLES = 2
     - TABLES = 3
   * - context
     - 2
     - 73%
     - 36%
     - 24%
   * - descriptor
     - 1, plus ring access
     - 36%
     - 18%
     - 12%
   * - reorder buffer
     - 2 at most
     - 73%
     - 36%
     - 24%

Ring accesses to the descriptor memory come at most once per ring clock
(14.75 core cycles), which adds 6.8% at worst, and they wait for a free cycle.
The lane buffers have separate read and write ports. Each is written once per
lane clock, and the core reads it in 55% of its cycles.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 18 32

   * - signal
     - from, to
     - width
     - scheme
   * - lane write pointer
     - rx_clk n, core
     - 7 bits, Gray
     - two-flop synchronizer
   * - lane read pointer
     - core, rx_clk n
     - 7 bits, Gray
     - two-flop synchronizer
   * - lane buffer data and flag column
     - rx_clk n, core
     - 65 bits
     - read only under the synchronized write pointer
   * - TX write pointer
     - core, tx_clk
     - 4 bits, Gray
     - two-flop synchronizer
   * - TX read pointer
     - tx_clk, core
     - 4 bits, Gray
     - two-flop synchronizer
   * - TX buffer entries
     - core, tx_clk
     - TABLES x 64 bits
     - read only under the synchronized write pointer
   * - pointer-pair reset handshakes, overflow flag
     - both ways
     - 1 bit each
     - two-flop synchronizer
   * - ring request and acknowledge
     - ring_clk, core
     - 1 bit each
     - four-phase handshake, two-flop synchronizers
   * - ring address, data and response
     - both ways
     - 16 and 32 bits
     - held stable while the request is high
   * - reset ports
     - pin, own domain
     - 1 bit each
     - two-flop synchronizer

Every pointer moves at most one step a clock of its domain. For the TX buffer
that is why one entry holds a whole pass. Two requests written as two entries
in one cycle would move the write pointer two steps, and a sample on tx_clk
could then read a pointer that never existed.

Every Gray bus is bounded by a maximum delay of 600 ps from its launching flop
to the first synchronizer flop, with clock latency ignored and hold not
checked. Bit-to-bit spread must stay within 200 ps. The fastest launching
clock is core_clk at 677.9 ps, so a 200 ps spread leaves about 480 ps between
one step's last bit and the next step's first, and a sample can never see bits
of two steps. The 600 ps bound keeps the value that the first flop takes within
one launching period of the pointer, which the occupancy figures above count.
The synchronizers sit beside the launching logic (the core half of each lane
is in its lane slot), so the Gray wires are short. The spread is measured from
routed parasitics by our own script.

Interface timing
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - ports
     - external budget
     - left inside the block
   * - lookup and result
     - 270 ps in and out, against the mean clock arrival
     - about 370 ps from pin to port register, less the clock skew at the port
       registers (677.9 - 270 - 20 uncertainty - setup)
   * - RX lanes
     - valid 560 ps after rx_clk at the pin, held 60 ps
     - about 720 ps for setup (1,242.1 - 560 - 35 + lane tree - setup), so
       hold is the binding side
   * - TX lanes
     - 560 ps output delay on tx_clk at the pin
     - 647 ps for the tx tree, clock-to-output and the wire to the pin
   * - ring
     - 5 ns in and out
     - about 5 ns

Every input, clocks included, is driven by a BUFx4_ASAP7_75t_R, a mid-size
buffer like the output stage of a neighbouring block. We take the RVT flavour
because the clock gate cell in the RTL is RVT, so that library is loaded in
every timing run. Every output drives 4 fF, a receiving flop or buffer input
and about 20 um of wire.

The RX hold budget counts from the pin. Data changes 60 ps after the lane clock
at the pin at the earliest. With the input path delay d at its early derate and
the lane tree at its late derate, hold at FF needs

   60 + 0.95 d >= 1.05 x (tree insertion at FF) + hold time + 8 ps.

A flop's hold time at FF is about 10 ps. The tree's insertion at FF is about
0.555 of its value at SS.

.. list-table:: Input delay needed on each RX input
   :header-rows: 1

   * - lane tree at SS
     - at FF
     - d needed
     - delay cells on 1,040 inputs
   * - 380 ps (the specification's limit)
     - 211 ps
     - 189 ps
     - about 11,000
   * - 100 ps (planned)
     - 56 ps
     - 17 ps
     - few or none

We therefore build each lane tree and the tx tree at 100 ps of insertion or
less at SS, and clock each lane's 65 capture registers from a short branch at
the clock pin (see Clock trees). An input buffer and the wire from a pin to its register come near
17 ps, so only some RX inputs need a delay cell. The macro inputs need 50 ps of
hold each (about 1,870 pins), and those hold cells come out of the 38% of the
core left free at the start.

Floorplan
---------

The block is a long strip between the link PHY on the south side and the
ingress pipeline on the north. The lanes sit on the south edge in the PHY's
lane order, west to east RX 0 to 7, TX 0 and 1, RX 8 to 15, each lane's clock
pin in the middle of its own data pins. The lookup, result, core_clk and
core_rst_n pins are at the north centre, and the ring and test pins are on the
west edge.

The core follows from the first synthesis at 62% utilization and 4.5:1. With
C the synthesized cell area and M the macro area,

   M = 16 x 8.36 x 28 + 4 x 16.72 x 84 + 16.72 x 42 = 10,065 um2

   A = (C + M) / 0.62,   H = sqrt(A / 4.5),   W = 4.5 H

rounded up to whole rows (0.27 um) and sites (0.054 um).

The macros may not be rotated by 90 degrees, since the FinFET gates must all
run one way. Only R0, R180, MX and MY are legal. The four 256x128 macros are
84 um tall, so they stand upright as full-height columns, and the core height
is a sizing condition:

   H >= 84 + 2h,   that is   C >= 0.62 x 4.5 x (84 + 2h)^2 - M

where h is the macro halo (2.0 um). The plan's estimate of 10,400 um2
of cells gives A = 33,008 um2 and H = 85.6 um, which leaves only 0.8 um for
each halo, so the condition is expected to bind. Where it binds, the height
is set to 84 + 2h and the width to 4.5 times that, and the utilization at the
start falls below 62% by the ratio of the two areas. The floorplan script
checks the condition and stops with a message when the core is too low or a
column does not fit with its halos.

.. list-table:: Outline from the first synthesis (commit dfe8b58)
   :header-rows: 1

   * - figure
     - value
   * - cell area C at TABLES = 2
     - 6,479 um2
   * - core area A at 62%
     - 26,684 um2
   * - height from area, sqrt(A / 4.5)
     - 77.01 um
   * - height condition, 84 + 2h
     - 88.00 um
   * - core, W x H
     - 396.09 x 88.02 um
   * - utilization at the start
     - 47.5%
   * - die, W x H
     - 400.41 x 92.34 um
   * - lane slot pitch
     - 14.51 um

The condition binds. The block measured 42,522 cells at the first synthesis,
about half of the 80,000 planned, so the area alone would give a core 77 um
high. The core is raised to 88.02 um and keeps the 4.5:1 aspect, and the
utilization at the start is 47.5% instead of 62%. The 62% target and the
4.5:1 aspect cannot both hold with upright columns at this size. We keep the
aspect, which the strip's place between the PHY and the ingress pipeline
fixes, and list the utilization as open. The condition stops binding at about
11,540 um2 of cells.

The strip is arranged by the data flow, west to east:

- The ring node and the scan ports at the west end.
- The context pair as two full-height columns at the west end, pins facing
  east.
- Lane slots RX 0 to 7. Each slot holds its elastic buffer upright at the
  south edge with its pins facing its own lane logic, and both the rx_clk half
  and the core half of the lane.
- The TX slot in the centre, with the TX buffer and lane logic at the south
  edge. Above it the reorder buffer stands upright under the lookup and result
  pins, with the port registers and ``admit`` beside it.
- Lane slots RX 8 to 15.
- The descriptor pair as two full-height columns at the east end, pins facing
  west.

``deskew``, the gearbox, ``compare``, ``pass_seq`` and ``hash_issue`` fill the
middle band on both sides of the centre. A column blocks M1 to M4, and over
it only M6 runs along the strip. We first placed the pairs beside the centre,
where the inner context column had to carry the lane words of RX 0 to 7 and
the outer macro's buses. That overflowed global routing (13,791 overflows and
1,778 detailed-route violations over ``u_context_hi``). At the ends no lane
word crosses a column and the route was clean (0 violations). The cost is on
the macro read paths: context output to the compare had +35 ps of slack at
placement, and descriptor output to ``hash_issue`` +58 ps. The trial runs are
in the floorplan run record.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - clock
     - extent
     - insertion at SS
     - skew
   * - core_clk
     - the whole strip, from the north centre
     - 380 ps at most
     - 60 ps at most
   * - rx_clk n
     - one lane slot, about 150 sinks
     - 100 ps at most (the limit is 380 ps)
     - 60 ps at most
   * - tx_clk
     - the TX slot
     - 100 ps at most
     - 60 ps at most
   * - ring_clk
     - the west end
     - short, no limit of its own
     - 60 ps at most

The core tree is built by the tree builder from the north-centre pin, with
the macros' clock pins on the register tree rather than on a tree of their
own. Each macro clock pin gets a buffer of its own before the tree is built,
so that the builder balances it like a gated branch of the register tree. We
planned a placed trunk along the middle band, but the builder met the limits
without one: 198 ps of insertion and 32.8 ps of skew at SS on the first
routed design (run route_final), so the trunk was not built. The lane and tx
trees are kept short for the RX hold rule above.

Each lane's capture registers and its buffer's write clock stay off the lane
tree. After the tree is built, a buffer at the lane clock pin drives the write
clock and four group buffers, each among about 16 capture registers. With two
levels against the tree's three or four, the branch clocks the capture
registers some 40 ps ahead of the rest of the lane, which keeps delay cells
off the RX inputs while the lane's skew, branch included, stays under 60 ps.
The write clock comes a little ahead of the capture registers, since the
macro asks 50 ps of hold on its write data. On run route_64 the lanes spread
52 to 108 ps at SS with 45.0 ps of skew at most. Clock gates in
a wrapper (an ICG cell, test enable on ``scan_en``) gate the wide registers:
the core word and bucket registers, the hash pipelines and the key registers.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops per chain
   * - 0 to 15
     - rx_clk n, one lane each
     - 145 (RX lane flops, the synchronizer stages left out)
   * - 16
     - tx_clk
     - 164
   * - 17
     - ring_clk
     - 108
   * - 18 to 31
     - core_clk, balanced
     - 699 or 700

The core chains hold 9,796 flops in all, 699 in four chains and 700 in ten,
as built in releases 1.1 and 1.2 and S45 1.0. S45 1.1 balances the chains
across domains instead, 387 or 388 flops each, with lockup latches (S45 plan,
S45 1.1). Synchronizer flops stay out of the chains, and no chain ends on a
synchronizer's first stage. Flops are swapped to the scan flop after the
floorplan and stitched by location after the first global placement. The scan
flop has only an inverted output, so the chains invert.

Power
-----

Supplies are VDD and VSS. Rails run on M1 and M2, straps on M5 and M6, and M7
straps form the block's supply pins. Signals and supplies stay at or below M7.

Static IR drop must stay within 2% per rail, 12.6 mV at 0.63 V, measured from
the M7 pins. The macros draw 16 x 2 + 4 x 6 + 4 = 60 mW by the specification,
about 95 mA, most of it in the lane slots and the four columns. The sign-off
command adds each macro's power from its Liberty view to that figure, about
6.3 mW more for each lane buffer, so the lane slots draw about four times the
specification's share. On the first routed design the drop was 5.3% at the
lane buffers with M6 straps 10.8 um apart and M7 pins 10.8 um apart. Every
macro now gets M5 straps of its own (0.216 um wide, 1.44 um apart), and the M7
supply pins stand 5.4 um apart. The drop is then 1.49% on VDD and 1.45% on
VSS. A column blocks M1 to M4, so the rows beside it are fed from the M5 and
M6 straps on either side. The whole block draws about 208 mW at the workload's
activity by the sign-off command's estimate, which rests on the macros'
typical-only models. SLVT cells stay at or below 25% of all cells.

Verification
------------

The top-level testbench is written from the interface specification by an
engineer other than the RTL's author, against a SystemVerilog reference model.
The request, bucket and result protocol and the ``pass_seq`` pipeline are
model-checked before their RTL. The test plan lists every run and assertion
and the review row that each covers.
