Integration notes
=================

Oloron-ATCAM is a single flat block, ``oloron_atcam``, placed once in the
switch as a long strip between the link PHY to the south and the ingress
pipeline to the north. These notes give what the chip must provide around
it. The ports, registers and link format are in the interface specification,
and the reasons and sizes are in the plan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - port
     - frequency
     - source and requirement
   * - ``core_clk``
     - 1.475 GHz
     - switch core PLL, entering at the north centre
   * - ``rx_clk[15:0]``
     - 804.9 MHz, +-200 ppm
     - lane n's CDR, beside lane n's data pins. All 16 recover the same
       far-end clock.
   * - ``tx_clk``
     - 804.9 MHz
     - PHY transmit PLL
   * - ``ring_clk``
     - 100 MHz
     - configuration ring

The clocks are asynchronous to each other, and the block needs no phase
relation between any two of them. In scan shift the PHY drives every lane
clock pin from the 100 MHz test clock, and the chip drives ``core_clk``,
``tx_clk`` and ``ring_clk`` from it too.

Resets
------

Every domain has its own active-low reset: ``core_rst_n``, ``rx_rst_n[n]``,
``tx_rst_n`` and ``ring_rst_n``. The block synchronizes each one on its own
clock for assertion and release, so a reset acts only while that clock runs.
Each reset must be held low for at least four cycles of a running clock of its
domain. The domains may be reset in any order and alone.

At power-up we expect this sequence:

#. Start every clock, and hold every reset low for at least four cycles of
   its own clock once that clock runs. A lane's reset stays low until its CDR
   has locked.
#. Release the resets in any order.
#. Configure the block over the ring: PROFILE registers, the descriptors
   (each half written in word order), TABLE_BASE and TABLE_SIZE for each
   table, and CREDIT_LIMIT.
#. Set CONTROL.ENABLE.

``lkp_ready`` rises once ENABLE is set and the link is up (STATUS bit 1). The
link comes up by itself once the far end sends markers, after the drain
interval that the interface specification states, about 5.5 us from the end
of an RX or TX reset.

A core reset returns every register to its reset value and clears ENABLE, so
steps 3 and 4 must be repeated after it. The descriptor memory keeps its
contents. A ring request that reaches the block during a core reset waits
until the core leaves reset. An RX or TX reset needs no configuration. It
takes the link down, every lookup in flight ends with ``res_error``, and the
link recovers on its own.

Configuration values
--------------------

- CREDIT_LIMIT must be at least TABLES (2 in this design), or no pass can be
  issued.
- To keep the link at full rate, CREDIT_LIMIT must cover the round trip at one
  bucket every 1.864 ns: CREDIT_LIMIT >= round trip / 1.864 ns. The reset
  value 64 covers 119 ns, of which the block's own share is about 11 ns plus
  the lane skew.
- CREDIT_LIMIT must not exceed the depth of the far end's request queue.
- RESPONSE_TIMEOUT must exceed the longest response of the PHY and the far
  end. At the reset value of 2,048 core cycles the PHY in both directions and
  the far end's SRAM may take up to 1.09 us between them, with a full queue
  and the largest lane skew.

Configuration ring
------------------

The block is one node of the daisy-chained ring, with registered input and
output at 100 MHz. It adds one ring clock to a passing frame. The ring master
must leave empty cycles on the ring, because the block puts its response in
the first cycle whose input slot is empty. It serves one request at a time and
answers a second one with a busy error, so the master should wait for each
response before it sends the next request to this node.

Link PHY and far end
--------------------

The RX lanes, TX lanes and their clocks sit on the south edge in the PHY's
lane order, west to east RX 0 to 7, TX 0 and 1, RX 8 to 15, with each lane's
clock pin in the middle of its data pins. The PHY and the far end must
guarantee the following.

- Markers on all 16 RX lanes at the same block index, every 2,050 blocks, with
  the lane number and an index that counts up by one. The far end's receiver
  takes the block's two TX lanes under the same rules.
- Lane n of the far end arrives on lane n of the block (``rx_data`` bits
  64n+63 to 64n, ``rx_ctrl[n]``, ``rx_clk[n]``).
- Skew between any two RX lanes of at most 32 blocks at the block's pins.
- Groups of three data beats start on the first data beat after a marker, and
  control blocks fall only between groups, with the control flags of a beat
  equal on every lane.
- One bucket returned for each request, in request order, with the request's
  tag echoed in the header. Empty slots and idle beats may come between
  buckets.
- After the block aligns, every bucket still owed for requests sent before a
  link down arrives within the drain interval of 2,050 + 2 x CREDIT_LIMIT
  beats.
- While requests are outstanding, the next bucket header arrives within the
  response time-out (RESPONSE_TIMEOUT + 2 core cycles) of the last one, or of
  the first request sent while none was outstanding.

A break of any of these rules takes the link down, and LINK_ERRORS,
TAG_ERRORS, TIMEOUTS or LANE_STATUS shows which kind it was.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - reference
   * - ``lkp_*``, ``res_*``
     - 270 ps input and output delay
     - core_clk, mean clock arrival
   * - ``rx_data``, ``rx_ctrl``
     - valid 560 ps after the lane's own clock, held 60 ps
     - ``rx_clk[n]`` at the pin
   * - ``tx_data``, ``tx_ctrl``
     - 560 ps output delay
     - ``tx_clk`` at the pin
   * - ``ring_*``
     - 5 ns input and output delay
     - ring_clk

Each lane's data must be launched and timed against its own clock as it
arrives at the block's pin. The block's own lane trees are short (100 ps or
less at SS) so that the 60 ps hold is met at FF. The drivers and loads that the
block is timed with are given in the plan, Interface timing.

Scan
----

``test_mode`` and ``scan_en`` are low in functional operation. In scan shift
both are high, every clock pin carries the 100 MHz test clock, and the reset
ports act directly, since ``test_mode`` bypasses the reset synchronizers.
``scan_en`` is also the clock gates' test enable.

.. list-table::
   :header-rows: 1

   * - chains
     - clock pin
   * - 0 to 15
     - ``rx_clk[n]``, chain n
   * - 16
     - ``tx_clk``
   * - 17
     - ``ring_clk``
   * - 18 to 31
     - ``core_clk``

Each chain is shifted by its own domain's clock pin through ``scan_in[n]``
and ``scan_out[n]``. The chains invert, because the scan flop has only an
inverted output. Only the ``func`` and ``shift`` modes are constrained.

Power
-----

Supplies are VDD and VSS, and the block is timed at 0.63 V at the slow corner.
The supply pins are the block's M7 straps, and nothing of the block lies above
M7. The static IR drop of 2% per rail is the block's own share, measured from
its M7 pins. The chip's grid must bring its own drop to those pins within its
own budget, since the two add.
