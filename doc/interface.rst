Oloron-ATCAM interface specification
=====================================

Oloron-ATCAM takes ACL lookups from the ingress pipeline, reads candidate
buckets from an external serial SRAM over two TX lanes and sixteen RX lanes,
compares every entry of each pass, escalates misses and returns one result per
lookup in request order. This note gives what is seen at the ports and
registers. The plan gives the reasons and the sizes derived from them.

The top level is ``oloron_atcam``. Its one parameter is ``TABLES``, the number
of candidate tables per pass (1 to 3, set to 2 for this design). A transfer on
a valid/ready port happens at a rising clock edge at which both valid and ready
are high. Valid never waits for ready, and data is held with valid until the
transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.475 GHz
   * - ``core_rst_n``
     - in
     - core_clk
     - core domain reset, active low
   * - ``lkp_valid``
     - in
     - core_clk
     - lookup offered
   * - ``lkp_ready``
     - out
     - core_clk
     - lookup accepted at this edge if ``lkp_valid`` is high
   * - ``lkp_key[159:0]``
     - in
     - core_clk
     - search key
   * - ``lkp_profile[5:0]``
     - in
     - core_clk
     - profile number, selects the pass descriptors
   * - ``lkp_tag[15:0]``
     - in
     - core_clk
     - caller's tag, returned with the result
   * - ``res_valid``
     - out
     - core_clk
     - result offered
   * - ``res_ready``
     - in
     - core_clk
     - result taken
   * - ``res_tag[15:0]``
     - out
     - core_clk
     - the lookup's ``lkp_tag``
   * - ``res_hit``
     - out
     - core_clk
     - an entry matched in some pass
   * - ``res_error``
     - out
     - core_clk
     - the lookup was ended by a link down; hit, result and priority are 0
   * - ``res_result[23:0]``
     - out
     - core_clk
     - result field of the best matching entry, 0 on a miss
   * - ``res_priority[15:0]``
     - out
     - core_clk
     - priority of the best matching entry, 0 on a miss
   * - ``rx_clk[15:0]``
     - in
     -
     - lane clocks from the PHY's CDRs, 804.9 MHz +-200 ppm, asynchronous
   * - ``rx_rst_n[15:0]``
     - in
     - own rx_clk
     - lane reset, active low
   * - ``rx_data[1023:0]``
     - in
     - own rx_clk
     - lane n is bits 64n+63 to 64n
   * - ``rx_ctrl[15:0]``
     - in
     - own rx_clk
     - lane n's block is a control block
   * - ``tx_clk``
     - in
     -
     - TX clock from the PHY transmit PLL, 804.9 MHz
   * - ``tx_rst_n``
     - in
     - tx_clk
     - TX domain reset, active low
   * - ``tx_data[127:0]``
     - out
     - tx_clk
     - lane 0 is bits 63 to 0, lane 1 bits 127 to 64
   * - ``tx_ctrl[1:0]``
     - out
     - tx_clk
     - lane n's block is a control block
   * - ``ring_clk``
     - in
     -
     - configuration ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - ring_clk
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - ring_clk
     - a frame arrives from the previous node
   * - ``ring_in_frame[53:0]``
     - in
     - ring_clk
     - the frame
   * - ``ring_out_valid``
     - out
     - ring_clk
     - a frame leaves for the next node
   * - ``ring_out_frame[53:0]``
     - out
     - ring_clk
     - the frame
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     -
     - held high in scan modes; the reset synchronizers are bypassed
   * - ``scan_in[31:0]``
     - in
     - chain's clock
     - scan chain inputs
   * - ``scan_out[31:0]``
     - out
     - chain's clock
     - scan chain outputs, low until the chains are stitched

``scan_en`` and ``test_mode`` must be low in functional operation.

Lookups and results
-------------------

A lookup carries a 160-bit key, a profile and a tag. The profile names up to
four passes. Pass p of profile f has a descriptor at address {f, p} with a
160-bit mask and one 32-bit seed per table. Each pass reads one bucket from
each of the ``TABLES`` candidate tables.

Bucket address
~~~~~~~~~~~~~~

The bucket address depends on the release. Software that places rules must
compute it with the function of the release that it runs on. S45 1.0 uses
release 1.2's function, and its ID register's part code 0x45 says so.
Releases 1.1 and 1.2 both read part code 0x01, so software must learn from
elsewhere which of the two it runs on.

For table t of a pass in release 1.2, with descriptor mask M and seed S, and
the table's base B and size code N (registers TABLE_BASE and TABLE_SIZE):

#. ``k = key & M``, split into words ``w0`` to ``w4`` (``w0`` is bits 31 to 0).
#. ``x = rotl(w0, R[t][0]) ^ rotl(w1, R[t][1]) ^ rotl(w2, R[t][2]) ^ rotl(w3, R[t][3]) ^ rotl(w4, R[t][4]) ^ S ^ C[t]``
#. ``y = x ^ (~rotl(x, 5) & rotl(x, 11))``
#. ``h = y ^ rotl(y, 2) ^ rotl(y, 8) ^ rotl(y, 12) ^ rotl(y, 18) ^ rotl(y, 24) ^ rotl(y, 26)``
#. ``address = (B + (h & ((1 << N) - 1))) mod 2^32``

.. list-table:: Fold rotations R[t] and seed constants C[t], release 1.2
   :header-rows: 1

   * - table
     - R[t] for w0 to w4
     - C[t]
   * - 0
     - 0, 7, 13, 19, 25
     - 0x00000000
   * - 1
     - 18, 8, 27, 15, 30
     - 0x6A09E667
   * - 2
     - 6, 0, 26, 18, 13
     - 0xBB67AE85

Release 1.1 computes the same address for every table with one fold and
another mix:

#. ``k = key & M``, split into words ``w0`` to ``w4``.
#. ``x = w0 ^ rotl(w1, 7) ^ rotl(w2, 13) ^ rotl(w3, 19) ^ rotl(w4, 25) ^ S``
#. ``y = x ^ rotl(x, 9) ^ (rotl(x, 3) & rotl(x, 22))``
#. ``h = y ^ rotl(y, 16)``
#. ``address = (B + (h & ((1 << N) - 1))) mod 2^32``

``rotl(v, n)`` rotates a 32-bit word left by n bits. N is 0 to 31. In release
1.1 the upper half of h equals its lower half, so a table of N = 17 or more
reaches only 2^16 of its buckets. Seeds should be drawn at random for every
pass and table.

Entries and the compare
~~~~~~~~~~~~~~~~~~~~~~~

A bucket holds four entries. Entry e matches the lookup when its valid bit is
set and ``((key ^ value) & mask) == 0``, with the full key (the pass mask is
for the hash only). A mask bit of 1 means that the key bit is compared.

The best entry of a bucket is the matching entry of highest priority, the
lowest entry number on a tie. The best of a lookup starts empty. Buckets are
merged in the order in which they arrive, which is pass order and table order
within a pass, and a candidate replaces the best only with a strictly higher
priority. So an earlier pass, table or entry wins a tie.

Passes and escalation
~~~~~~~~~~~~~~~~~~~~~

After the last bucket of pass p is merged, the lookup completes when
``p >= PASSES - 1`` or when it has a hit and STOP_ON_HIT is set for its
profile. Otherwise it escalates and pass p + 1 is issued. PASSES and
STOP_ON_HIT are read from the profile register at the header of the pass's
last bucket. Pass 0's descriptor is read when the lookup enters the request
pipeline, and pass p + 1's at the header of pass p's first bucket. The table
geometry is read when the requests are formed. A ring write that lands while
a lookup is in flight is therefore seen from the next read on. A descriptor
is written in two halves (see Registers), so between the writes of its low
and high halves a pass can read the new low half with the old high half.
Software that rewrites a profile in use writes the passes that lookups reach
last first. To raise PASSES, write the new passes' descriptors, wait
(TABLES - 1) x (RESPONSE_TIMEOUT + 2) core cycles after the last write's
response, then write PROFILE; or clear ENABLE and wait until STATUS shows no
lookup in flight. The wait holds because each header must follow the last
within the response time-out.

Results
~~~~~~~

Results leave in the order in which the lookups were accepted. A result has
``res_hit`` high and the best entry's result and priority, or ``res_hit`` low
and zeros for a miss. A lookup in flight when the link goes down ends with
``res_error`` high, in its place in the order. ``res_valid`` stays high until
``res_ready``, and the result fields do not change while it waits.

Up to 256 lookups are in flight, from acceptance to the transfer of their
result. At most one lookup is accepted every two cycles, so ``lkp_ready``
falls for at least one cycle after each acceptance. It is also low when 256
are in flight, while ENABLE is clear,
while the link is down or draining, while the core domain is in reset, and
while the lookup accepted last waits for credits or for room in the request
pipeline.

Link format
-----------

Every lane carries one 64-bit block and a control flag per clock. A control
block is an alignment marker or an idle.

.. list-table::
   :header-rows: 1

   * - block
     - ctrl
     - bits 63 to 56
     - bits 55 to 48
     - bits 47 to 32
     - bits 31 to 0
   * - marker
     - 1
     - 0x4D
     - lane number
     - marker index
     - 0
   * - idle
     - 1
     - 0x49
     - 0
     - 0
     - 0
   * - data
     - 0
     - payload
     - payload
     - payload
     - payload

The far end sends markers on all 16 RX lanes at the same block index, every
2,050 blocks, with the index counting up by one from marker to marker (modulo
65,536). The same holds for the two TX lanes. Between markers there are 2,049
blocks, a multiple of three, so a full link needs no idles.

RX beats and bucket slots
~~~~~~~~~~~~~~~~~~~~~~~~~

The 16 blocks of one block index form a 1,024-bit beat, lane n carrying beat
bits 64n+63 to 64n. A bucket slot is 1,536 bits, and three data beats carry two
slots, A and B:

.. list-table::
   :header-rows: 1

   * - beat of the group
     - bits 511 to 0
     - bits 1023 to 512
   * - 0
     - slot A bits 511 to 0
     - slot A bits 1023 to 512
   * - 1
     - slot A bits 1535 to 1024
     - slot B bits 511 to 0
   * - 2
     - slot B bits 1023 to 512
     - slot B bits 1535 to 1024

A group starts on the first data beat after a marker, and control beats fall
only between groups. On every lane of a beat the control flags agree.

.. list-table:: Bucket slot
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid; a slot with valid low is empty
   * - 62 to 43
     - echoed request tag
   * - 42 to 0
     - zero
   * - 64 + 368e + 367 to 64 + 368e
     - entry e, for e = 0 to 3

.. list-table:: Entry
   :header-rows: 1

   * - bits
     - field
   * - 159 to 0
     - value
   * - 319 to 160
     - mask
   * - 343 to 320
     - result
   * - 359 to 344
     - priority
   * - 360
     - valid
   * - 367 to 361
     - spare, zero

Requests
~~~~~~~~

A request is one 64-bit TX data block. The far end takes requests in order of
block index, lane 0 before lane 1. In a data beat, a lane whose block has the
valid bit low carries no request. Idle beats (both lanes idle) are sent when
there is nothing to send, and markers as above. Both lanes of a beat are
control blocks or both are data blocks.

.. list-table:: Request block
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62 to 43
     - tag
   * - 42 to 32
     - zero
   * - 31 to 0
     - bucket address

.. list-table:: Tag
   :header-rows: 1

   * - tag bits
     - field
   * - 19 to 12
     - context, the lookup's slot (0 to 255)
   * - 11 to 10
     - table (0 to TABLES - 1)
   * - 9 to 8
     - epoch
   * - 7 to 2
     - profile
   * - 1 to 0
     - pass

The requests of one pass are sent in table order, with no other request
between them. A core reset or a TX reset can cut short the pass that the TX
lanes are sending at TABLES = 3, where a pass takes two beats. The far end must return one bucket for each request, in request
order, with the request's tag in the header. It may put empty slots and idle
beats between buckets.

Credits and the expected-tag FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every issued tag is pushed into an expected-tag FIFO of 128 entries. The
requests of a pass are issued together, and only when the FIFO's tags, the
passes already being formed and the new pass's ``TABLES`` requests together
stay within CREDIT_LIMIT. So the far end never holds more than CREDIT_LIMIT
requests. A lookup holds its ``TABLES`` credits from its first pass until it
completes, so an escalation never waits for credits. A lowered CREDIT_LIMIT
applies to new lookups; STATUS shows the limit less the tags outstanding, and
0 when that is negative. Each bucket's header
is compared with the head of the FIFO:

- equal: the bucket is merged and the tag is popped;
- any header while the FIFO is empty, and any bucket read between alignment
  and link up: the bucket is dropped (STALE_DROPS counts it). Nothing is
  counted during the hunt;
- any other header, one of an old epoch included: the link goes down
  (TAG_ERRORS counts it). Dropping it would leave its tag at the head of the
  FIFO for good and leak the credit.

The far end must return every request that it holds within the drain
interval after the link is aligned (see below). The epoch cannot guard the
merge on its own, because a core reset sets the epoch and the acceptance
number to 0 (see Resets).

Response time-out
~~~~~~~~~~~~~~~~~

A lost request or a lost bucket header would leave its tag at the head of the
FIFO for good, and the lookup would never end. So the block counts core
cycles while the FIFO holds tags. The count restarts at every bucket header
and stays at 0 while the FIFO is empty. A header that finds tags expected
either pops the head or takes the link down, so the count always belongs to
the tag at the head. When no header has arrived for RESPONSE_TIMEOUT + 2 core
cycles since the last header, or since the push into an empty FIFO, the link
goes down and TIMEOUTS counts it.

Seen at the ports, when the far end returns a bucket and then loses the next
request or bucket, the lookup that waits for it ends with ``res_error`` on the
result port no sooner than RESPONSE_TIMEOUT core cycles after the header
block of the last bucket returned reaches the RX pins. With ``res_ready``
high and no lane skew it ends no later than RESPONSE_TIMEOUT + 48 core cycles
after the far end starts to send that bucket. The 48 cycles cover the lanes,
the elastic buffers, deskew, the flush and the result port. Each block of lane
skew can add up to two core cycles. The testbench checks this window for a
lost request and for a lost bucket.

The reset value of RESPONSE_TIMEOUT is 2,048 cycles (1.39 us). Of that, the
block, the lane skew of 32 blocks and a full far-end queue of 128 buckets
take at most 436 cycles, which leaves 1,612 cycles (1.09 us) for the PHY in
both directions and the far end's SRAM. A far end that needs more must have
RESPONSE_TIMEOUT raised before lookups start. The plan derives these figures.

In S45 1.2 a write whose bits 15 to 0 are below 512 stores 512, and any
other write stores bits 15 to 0 as before. A read returns the stored value,
and the write response still carries the data as sent. The floor lies above
the 436 cycles that the block itself, the lane skew and a full far-end queue
can take, so it only removes values that no far end can meet. At 512 the PHY
and the far end's SRAM keep 76 cycles (51.5 ns), and a far end that needs
more must still have RESPONSE_TIMEOUT raised. It is 512 because that is the smallest power of two above 436, and the
compare then reads only bits 15 to 9 (512 is stored when they are all 0).
The window above holds with the stored value in place of the value written.
Earlier releases store every value as written.

Link up, link down and drain
----------------------------

The link is aligned when every RX lane has a marker at the head of its
elastic buffer, with the right lane number and one marker index for all. From
then on the 16 buffers are read in lockstep. The link goes down on any of:

- an RX lane reset, or the TX reset while the link is up;
- an elastic buffer overflow;
- no beat for 64 core cycles while aligned (a silent lane);
- a beat whose lanes disagree (mixed control and data, markers with different
  indices or a wrong lane number, a marker that is not 2,050 blocks after the
  previous one);
- a header that disagrees with the expected tag;
- no header for RESPONSE_TIMEOUT + 2 cycles while tags are expected (the
  response time-out above);
- an escalation that finds the request pipeline stalled by a full TX buffer.
  A new lookup waits while the request pipeline and the TX buffer hold more
  than six passes, and escalations come more slowly than the TX lanes send
  them, so this happens only when the TX side has stopped;
- the end of a core reset, after which the link is hunted and drained as
  after any link down.

On a link down other than the end of a core reset, the 2-bit epoch is
incremented. On every link down the expected-tag FIFO is
emptied, and every lookup in flight ends with ``res_error``, in order. The
lanes hunt for markers again. Once the link is aligned, every bucket is
dropped and nothing is issued until 2,050 + 2 x CREDIT_LIMIT beats (data and
control) have been read since alignment, with CREDIT_LIMIT read as it stands
during the drain. That covers the far end's queue,
which the credit limit bounds, and one marker interval. The link is then up,
the credits are the full CREDIT_LIMIT, and ``lkp_ready`` rises if ENABLE is
set and a slot is free. A lookup offered during a link down waits.

Resets
------

Each domain has its own reset, active low. Each is synchronized in its own
domain for assertion and release (two flops), so the logic enters and leaves
reset on its own clock edge, and the clock must run while the reset is held
for at least four of its cycles. In scan modes ``test_mode`` bypasses the
synchronizers. tx_clk may stop without a TX reset only for the hunt and
drain after the link down that the stop causes (about 5.5 us). A longer stop
needs ``tx_rst_n`` held low until the clock has run four cycles again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - core
     - Clears every lookup in flight with no result, the expected-tag FIFO,
       the credits and all core registers to their reset values (so ENABLE is
       clear). The descriptor memory keeps its contents. The core halves of
       the RX and TX pointer pairs are cleared together with their other
       halves. ``lkp_ready`` and ``res_valid`` are low from the first core
       edge at which the synchronized reset is active until ENABLE is set
       again. The epoch and the acceptance number are set to 0, and the
       hunt after the reset does not increment the epoch. The descriptor
       staging register is left as it is. The ring keeps running; a ring
       request to the core waits until the core leaves reset.
   * - RX lane n
     - Lane n's write side stops, both halves of its pointer pair are cleared
       together, and the link goes down. The other lanes and the core keep
       running. The lane drops blocks until the pointer pair is cleared,
       about 12 lane clocks after ``rx_rst_n`` rises (the reset synchronizer,
       the acknowledge and its core synchronizer, the clear, the request's
       lane synchronizer and the acknowledge's fall), and then hunts for the
       next marker. If no other lane holds a marker that lane n did not keep,
       the link aligns on lane n's next marker and no buffer fills: no lane
       then shows an overflow, and the high-water marks stay within the lane
       skew and a few blocks. If a marker reached the other lanes that lane n
       did not keep (one still unread in their buffers when the reset began,
       or one that arrived during it), they park on it and overflow while
       they wait, and the link aligns on lane n's next marker.
   * - TX
     - The TX lanes send idles, the TX buffer is emptied on both sides, and the
       link goes down if it is up. From the third tx_clk edge after ``tx_rst_n`` rises the
       lanes send marker index 0 on both lanes first. Requests still in the
       buffer when a core-side link down happens are sent, and the far end
       returns them within the drain.
   * - ring
     - The ring node forgets the frame it holds and any transaction it has
       started. A transaction that the core has already taken completes in
       the core, and its response is lost. No register is changed by a ring
       reset.

No port accepts a transfer while the logic behind it is in reset: ``lkp_ready``
and ``res_valid`` are low during a core reset, RX blocks are dropped during
the lane's reset, and ``ring_out_valid`` is low during a ring reset.

Configuration ring
------------------

The block is one node of a daisy-chained ring. A passing frame is registered
once in the node, so it moves one node a ring clock.

.. list-table:: Ring frame
   :header-rows: 1

   * - bits
     - field
   * - 53 to 52
     - kind: 0 read request, 1 write request, 2 response, 3 error response
   * - 51 to 48
     - hop count
   * - 47 to 32
     - register address
   * - 31 to 0
     - data

A request whose hop count is not 0 passes to the next node with the count
decremented. A response passes unchanged. A request with a hop count of 0 is
for this node, which takes it off the ring (an empty cycle follows in its
place), performs it in the core domain and later puts its response on the
ring in the first cycle whose input slot is empty. The response carries the
request's address, and for a read the register's value, for a write the data
as sent, even where the register clamps it. The node's own responses carry
hop count 0. While a request is in progress, another request for this node is
answered at once with an error response whose data is 1 (busy). A request for
an address that does not exist, or a write to a read-only register, gets an
error response whose data is 2. The node adds one ring clock of latency to a
passing frame. The ring master must leave empty cycles for responses. After a
ring reset the node takes frames from the third ring_clk edge after
``ring_rst_n`` rises. A frame offered earlier meets the node still in reset
and is dropped.

Registers
---------

Registers are 32 bits wide. Fields not listed read 0 and ignore writes. All
are in the core domain and reset by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - see below
     - Bits 31 to 16 are the family (0x0A7C), bits 15 to 8 the part code and
       bits 7 to 0 TABLES. The ID table below gives each part code.
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - bit 0 ENABLE: lookups are accepted only while set. Bit 1 CLEAR:
       writing 1 clears every counter; it reads 0.
   * - 0x0002
     - STATUS
     - RO
     -
     - bit 0 aligned; bit 1 link up (aligned and drained); bits 15 to 8
       credits available; bits 24 to 16 lookups in flight
   * - 0x0003
     - CREDIT_LIMIT
     - RW
     - 64
     - bits 7 to 0, ``TABLES`` to 128; a write outside that range is
       clamped to it, so that a pass always fits
   * - 0x0004
     - RESPONSE_TIMEOUT
     - RW
     - 2048
     - bits 15 to 0, the response time-out in core cycles. A value below the
       worst response time takes the link down in normal traffic. In S45 1.2
       a write whose bits 15 to 0 are below 512 stores 512 (see Response
       time-out).
   * - 0x0010 + n
     - LANE_STATUS n
     - RW
     - 0
     - bits 6 to 0 high-water mark of lane n's elastic buffer (0 to 64
       entries), bit 8 overflow seen. Any write clears both.
   * - 0x0020
     - LINK_DOWNS
     - RO
     - 0
     - link-down events (transitions from link up)
   * - 0x0021
     - ALIGNS
     - RO
     - 0
     - alignments reached
   * - 0x0022
     - LINK_ERRORS
     - RO
     - 0
     - beats whose lanes disagree, and silent lanes
   * - 0x0023
     - TAG_ERRORS
     - RO
     - 0
     - headers that took the link down
   * - 0x0024
     - STALE_DROPS
     - RO
     - 0
     - headers that find the FIFO empty, and buckets read between alignment
       and link up. Nothing is counted during the hunt.
   * - 0x0025
     - LOOKUPS
     - RO
     - 0
     - lookups accepted
   * - 0x0026
     - RESULTS
     - RO
     - 0
     - results returned
   * - 0x0027
     - BUCKETS
     - RO
     - 0
     - buckets merged
   * - 0x0028
     - TIMEOUTS
     - RO
     - 0
     - response time-outs that took the link down
   * - 0x0030 + t
     - TABLE_BASE t
     - RW
     - 0
     - base address of table t (t below TABLES; the other addresses get
       error 2)
   * - 0x0034 + t
     - TABLE_SIZE t
     - RW
     - 0
     - bits 4 to 0, N: table t has 2^N buckets (t below TABLES; the other
       addresses get error 2)
   * - 0x0040 + f
     - PROFILE f
     - RW
     - 0
     - bits 1 to 0 PASSES - 1; bit 2 STOP_ON_HIT (f = 0 to 63)
   * - 0x1000 + 8a + w
     - DESCRIPTOR a, word w
     - RW
     - none
     - a = 4f + p. Words 0 to 4 are mask bits 32w+31 to 32w, word 5 + t is the
       seed of table t; words of absent tables read 0.

.. list-table:: ID register of each release
   :header-rows: 1

   * - release
     - ID at TABLES = 2
     - bits 15 to 8
     - bits 7 to 0
     - bucket address
   * - 1.1
     - 0x0A7C0102
     - 0x01
     - TABLES
     - release 1.1's
   * - 1.2
     - 0x0A7C0102
     - 0x01
     - TABLES
     - release 1.2's
   * - S45 1.0
     - 0x0A7C4502
     - 0x45
     - TABLES
     - release 1.2's
   * - S45 1.1
     - 0x0A7C4502
     - 0x45
     - TABLES
     - release 1.2's
   * - S45 1.2
     - 0x0A7C4402
     - 0x44
     - TABLES
     - release 1.2's

Counters count up to 0xFFFFFFFF and hold there.

The descriptor memory has no write mask, so writes go through a staging
register. Words 0 to 3 form the low half of an entry and words 4 to 7 the high
half. A write to words 0 to 2 or 4 to 6 only fills the staging register; a
write to word 3 or 7 writes that half, with the staged words, into the memory.
Software writes one half at a time, in word order, with no other descriptor
write between its words. A descriptor read returns the memory
contents, not the staging register.

Ordering where requests meet
----------------------------

- A ring write to a descriptor, profile or table register in use: seen from
  the next read of it on, at the points that Passes and escalation gives. The memory port gives the descriptor
  prefetch of an escalation priority over an admission read, and both over a
  ring access, which waits.
- Context and reorder slots are the acceptance number modulo 256. A slot is
  reused only after its result has been transferred, so a new lookup never
  meets the old one's state.
- Escalation against admission: an escalating pass is issued ahead of a new
  lookup's first pass in the same cycle.
- Completion against retirement: a completion write to the reorder buffer
  wins the memory port, and retirement waits a cycle. A lookup can retire in
  the cycle after its completion is written.
- Link down against completion: a lookup that completes in the cycle of the
  link down keeps its result; every later one ends with ``res_error``.
- Two ring nodes answering in one cycle cannot happen: a node puts a response
  only into an empty slot.
