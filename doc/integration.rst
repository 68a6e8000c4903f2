Integration notes
=================

Oloron-ATCAM is a single flat block, ``oloron_atcam``, placed once in the
switch as a long strip between the link PHY to the south and the ingress
pipeline to the north. These notes give what the chip must provide around
it. The ports, registers and link format are in the interface specification,
and the reasons and sizes are in the plan. The views that integration
receives, and their limits, are in the hand-off notes.

Figures that depend on the layout are marked [L]. They come from the routed
layout of run route_64 (commit 4066df3), at 62% starting utilization, with
the RX capture registers on a short branch at each lane clock pin. The
outline, the pin and strap positions and the figures without derates were
read from its DEF and SPEF with ``scripts/layout_figures.tcl``, one corner
per session::

   FIGURES_CORNER=slow openroad -exit -no_splash scripts/layout_figures.tcl
   FIGURES_CORNER=fast openroad -exit -no_splash scripts/layout_figures.tcl

The insertion delays with derates are the script's, and the chain lengths are those
that the scan stitching of the placement stage reports. The IR drop, the
power and the shift simulation were not repeated on this layout.

Outline and pins
----------------

The block is 320.71 x 88.56 um [L], with its origin at the lower left corner.
It may be placed R0, R180, MX or MY, never turned by 90 degrees, since the
gates of the kit all run one way. Its core is 316.39 x 84.24 um [L]. The
abstract blocks M1 to M7 over the whole outline, so the chip may route over
it only on M8 and M9.

Signal pins are 24 nm wide and 0.5 um deep, on M5 along the north and south
edges and on M4 along the west edge. The east edge has none.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - edge
     - layer
     - pins
     - position [L]
   * - north
     - M5
     - ``lkp_valid``, ``lkp_ready``, ``lkp_key``, ``lkp_profile``,
       ``lkp_tag``
     - x 124.9 to 160.0 um
   * - north
     - M5
     - ``core_rst_n``, ``core_clk``
     - x 160.2 and 160.4 um
   * - north
     - M5
     - ``res_valid``, ``res_ready``, ``res_tag``, ``res_hit``,
       ``res_error``, ``res_result``, ``res_priority``
     - x 160.6 to 171.9 um
   * - south
     - M5
     - the RX and TX lanes, with their clocks and resets (below)
     - x 59.9 to 260.8 um
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_frame``,
       ``ring_out_valid``, ``ring_out_frame``
     - y 33.6 to 86.2 um
   * - west
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - y 2.4 to 33.2 um

The lanes sit on the south edge in the PHY's lane order, west to east RX 0
to 7, TX 0 and 1, RX 8 to 15. Each lane's data, control and reset pins form
one group, and its clock pin lies in the middle of that group. Lane n of the
far end must arrive on lane n of the block.

.. list-table:: South edge [L]
   :header-rows: 1

   * - lane
     - data, control and reset pins, x in um
     - clock pin, x in um
   * - RX 0
     - 59.9 to 69.3
     - 64.6
   * - RX 1
     - 69.4 to 78.8
     - 74.1
   * - RX 2
     - 78.9 to 88.3
     - 83.6
   * - RX 3
     - 88.5 to 97.8
     - 93.2
   * - RX 4
     - 98.0 to 107.4
     - 102.7
   * - RX 5
     - 107.5 to 116.9
     - 112.2
   * - RX 6
     - 117.1 to 126.4
     - 121.7
   * - RX 7
     - 126.6 to 136.0
     - 131.3
   * - TX 0 and 1
     - 136.2 to 184.5 (TX 0 west of the clock, TX 1 east)
     - 160.5
   * - RX 8
     - 184.7 to 194.1
     - 189.4
   * - RX 9
     - 194.3 to 203.6
     - 199.0
   * - RX 10
     - 203.8 to 213.2
     - 208.5
   * - RX 11
     - 213.3 to 222.7
     - 218.0
   * - RX 12
     - 222.8 to 232.2
     - 227.5
   * - RX 13
     - 232.4 to 241.8
     - 237.1
   * - RX 14
     - 241.9 to 251.3
     - 246.6
   * - RX 15
     - 251.4 to 260.8
     - 256.1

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
relation between any two of them.

The block's clock trees are built and routed. The insertion delays below run
from each clock pin to the block's register and macro clock pins for the
rising edge, with the 5% derates (early on the shortest, late on the
longest). Without derates the core tree spans 171.6 to 213.8 ps at SS [L].

.. list-table:: Insertion delay [L]
   :header-rows: 1

   * - clock
     - SS, ps
     - FF, ps
   * - ``core_clk``
     - 163.0 to 224.5
     - 108.3 to 152.2
   * - ``rx_clk_0``
     - 65.6 to 99.6
     - 38.3 to 60.4
   * - ``rx_clk_1``
     - 68.2 to 101.6
     - 44.2 to 67.1
   * - ``rx_clk_2``
     - 75.0 to 100.6
     - 44.1 to 57.1
   * - ``rx_clk_3``
     - 61.2 to 100.6
     - 38.9 to 67.2
   * - ``rx_clk_4``
     - 59.8 to 101.8
     - 35.9 to 67.1
   * - ``rx_clk_5``
     - 79.7 to 113.3
     - 43.4 to 69.5
   * - ``rx_clk_6``
     - 61.0 to 94.6
     - 36.1 to 58.6
   * - ``rx_clk_7``
     - 58.7 to 93.3
     - 35.4 to 62.4
   * - ``rx_clk_8``
     - 63.8 to 90.8
     - 41.4 to 60.0
   * - ``rx_clk_9``
     - 70.0 to 107.4
     - 41.2 to 67.6
   * - ``rx_clk_10``
     - 58.0 to 102.3
     - 35.6 to 66.7
   * - ``rx_clk_11``
     - 74.7 to 98.3
     - 44.0 to 58.4
   * - ``rx_clk_12``
     - 62.4 to 98.8
     - 40.2 to 65.7
   * - ``rx_clk_13``
     - 59.6 to 88.9
     - 36.1 to 57.4
   * - ``rx_clk_14``
     - 57.9 to 103.8
     - 36.1 to 70.4
   * - ``rx_clk_15``
     - 74.5 to 112.1
     - 43.1 to 66.9
   * - ``tx_clk``
     - 65.3 to 79.3
     - 40.1 to 50.7
   * - ``ring_clk``
     - 117.8 to 138.4
     - 77.9 to 94.7

What the chip must balance depends on the port:

- The lookup, result, ring and scan budgets count from the mean clock
  arrival at the block's registers. The chip's registers on those ports
  must therefore be clocked as late, relative to the block's clock pin, as
  that mean arrival: 194.1 ps after the ``core_clk`` pin and 128.0 ps after
  the ``ring_clk`` pin at SS, without derates [L]. A top clock that arrives
  earlier or later moves the 270 ps or 5 ns budget by the difference.
- The RX and TX lanes are timed at the pin. The PHY launches and captures
  against the lane clock as it reaches the block's pin, and needs no
  balancing with the block's trees. The lane trees are kept short (at most
  113.3 ps at SS and 70.4 ps at FF [L]), and each lane's capture
  registers hang on a short branch at its clock pin, so that the RX hold of
  60 ps at the pin is met inside the block.

The timing views carry these insertion delays in their arcs, so a top timed
with them sees the same figures.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - reference
   * - ``lkp_*``, ``res_*``
     - 270 ps input and output delay
     - core_clk, mean register arrival
   * - ``rx_data``, ``rx_ctrl``
     - valid 560 ps after the lane's own clock, held 60 ps
     - ``rx_clk[n]`` at the pin
   * - ``tx_data``, ``tx_ctrl``
     - 560 ps output delay
     - ``tx_clk`` at the pin
   * - ``ring_*``
     - 5 ns input and output delay
     - ring_clk, mean register arrival
   * - ``scan_in[n]``, ``scan_out[n]``
     - 200 ps input and output delay
     - the chain's clock, mean register arrival
   * - reset ports, in shift only
     - 50 ps input delay
     - the domain's clock, mean register arrival

Each lane's data must be launched and timed against its own clock as it
arrives at the block's pin. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driving it and every output with a 4 fF load. The hand-off notes list every
constraint with its reason.

Resets
------

Every domain has its own active-low reset: ``core_rst_n``, ``rx_rst_n[n]``,
``tx_rst_n`` and ``ring_rst_n``. The block synchronizes each one on its own
clock for assertion and release, so a reset acts only while that clock runs.
Each reset must be held low for at least four cycles of a running clock of its
domain. The domains may be reset in any order and alone. The interface
specification, Resets, gives the full behaviour.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - what it does
   * - ``core_rst_n``
     - Ends every lookup in flight with no result and returns every core
       register to its reset value, so ENABLE is clear and the block must be
       configured again. The descriptor memory keeps its contents.
       ``lkp_ready`` and ``res_valid`` stay low until ENABLE is set again. A
       ring request waits until the core leaves reset.
   * - ``rx_rst_n[n]``
     - Stops lane n, clears both halves of its buffer pointers together and
       takes the link down. Lookups in flight end with ``res_error``. The
       link recovers by itself, and no configuration is needed.
   * - ``tx_rst_n``
     - Empties the TX buffer on both sides, sends idles and takes the link
       down if it is up, with the same effect on lookups. The lanes start
       again with marker index 0.
   * - ``ring_rst_n``
     - Drops the frame and the transaction that the ring node holds. A
       transaction the core has already taken completes there, and its
       response is lost. No register changes.

At power-up we expect this sequence:

#. Start every clock, and hold every reset low for at least four cycles of
   its own clock once that clock runs. A lane's reset stays low until its CDR
   has locked.
#. Release the resets in any order.
#. Configure the block over the ring: PROFILE registers, the descriptors
   (one half at a time, in word order), TABLE_BASE and TABLE_SIZE for each
   table, and CREDIT_LIMIT.
#. Set CONTROL.ENABLE.
#. Once the link is up (STATUS bit 1), write every LANE_STATUS register to
   clear it. A lane whose reset is released late makes the other lanes
   overflow while they wait for its marker.

``lkp_ready`` rises once ENABLE is set and the link is up. The link comes up
by itself once the far end sends markers, after the drain interval that the
interface specification states, about 5.5 us after an RX reset ends or a TX
reset begins; lookups accepted while ``tx_rst_n`` is still low wait for it.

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

The PHY and the far end must guarantee the following.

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
- While requests are outstanding, the next bucket header reaches the RX
  pins within RESPONSE_TIMEOUT - 3 core cycles of the last one, or of the
  first request sent while none was outstanding, less two core cycles for
  each block of lane skew (interface specification, Response time-out).

A break of these rules takes the link down, except lane skew of up to about
54 blocks, which the buffers absorb and LANE_STATUS shows, and a late bucket
that finds no tag expected, which is dropped and counted in STALE_DROPS.
LINK_ERRORS, TAG_ERRORS, TIMEOUTS or LANE_STATUS shows which kind of break it
was.

Scan
----

``test_mode`` and ``scan_en`` are low in functional operation. In scan shift
both are high, and the PHY and the chip drive every clock pin of the block
from the 100 MHz test clock, each lane clock pin included. The reset ports
then act directly on their domains' registers, since ``test_mode`` bypasses
the reset synchronizers, and the tester must hold them steady while the
chains shift. ``scan_en`` is also the clock gates' test enable.

There are 32 chains, each inside one clock domain and shifted by that
domain's clock pin through ``scan_in[n]`` and ``scan_out[n]``. The chains
invert, because the scan flop has only an inverted output. Synchronizer flops
are in no chain.

.. list-table:: Chains [L]
   :header-rows: 1

   * - chains
     - clock pin
     - flops per chain
   * - 0 to 15
     - ``rx_clk[n]``, chain n
     - 145
   * - 16
     - ``tx_clk``
     - 164
   * - 17
     - ``ring_clk``
     - 108
   * - 18 to 31
     - ``core_clk``
     - 699 (four chains) or 700 (ten chains)

The chains hold 12,388 flops [L]. The shift simulation through every chain
ran on the routed netlist of run route_62 (12,383 flops) and has not been
repeated on this layout. Only the ``func`` and ``shift`` modes are
constrained, so capture timing is not covered by the views.

Power
-----

Supplies are VDD and VSS, and the block is timed at 0.63 V at the slow corner.
The supply pins are the block's M7 straps, 59 of each net, 0.544 um wide and
5.4 um apart, running north to south from y 2.15 to 86.41 um [L]. The VSS
straps lie at x 4.2 to 317.4 um and the VDD straps at x 5.0 to 318.2 um
[L]. Inside, the rails run on M1 and M2, straps on M5 and M6, and every
macro has M5 straps of its own. Nothing of the block lies above M7, so the
chip's grid reaches the block on M8 and must connect to every M7 strap.

The static IR drop of 2% per rail is the block's own share, measured from its
M7 pins. It is 1.57% on VDD and 1.51% on VSS on this layout, in the
sign-off run signoff_64 [L]. That figure
assumes the macro powers of the statement of work (2 mW for each lane buffer,
6 mW for each 256x128 and 4 mW for the 256x64), to which the sign-off command
adds each macro's power from its Liberty view, and the cell activity of the
workload bench run. The whole block draws about 208 mW there. Both figures
rest on the macros' typical-only models and are estimates. The chip's grid
must bring its own drop to the M7 pins within its own budget, since the two
add.

Macro views
-----------

The 21 SRAM macros (fakeregfile_64x64, fakeram_256x128 and fakeram_256x64 of
the kit) have a typical Liberty view only, and the GDS holds them as empty
cells, since the kit has only their abstracts. Every timing figure on a
macro path, at SS and FF alike, therefore rests on the typical view with a
10% derate and is an estimate. The macros' layouts must be merged into the
GDS at the top, and the block's DRC and LVS do not cover them.

What the timing views leave out
-------------------------------

- Shift timing. The Liberty views are made in func only. A top that times
  shift needs the netlist, the SPEF and the shift constraints.
- The exceptions that end on a pin, which are the bound and the hold cut
  from each reset port to its first synchronizer stage. The reset arcs are
  therefore tighter than the constraints ask.
- Corner parasitics. One SPEF serves every corner, because the kit has one
  set of extraction rules.
- The block's own derates are inside its setup, hold and period arcs. A top
  that derates cells should leave this cell's checks out.
- The flat constraints name register clock pins of this netlist, so they
  must be written again with every layout.

Open items
----------

Releases 1.1 and 1.2 and S45 1.0 each have SIGNOFF PASS from the sign-off
command. The specification's targets that it does not judge stand in the
pending list of the sign-off configurations: the aspect ratio for both
releases, which S45 meets, and one hash spread target for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - figure and cause
   * - ``aspect_ratio``
     - 3.76:1 against 4.5:1 [L]. The upright 256x128 macro columns set the
       least core height (84.24 um), and the cell and macro areas at 62%
       then give a 316.39 um core. A 4.5:1 core at that height would be
       379 um long and start at 51.7%.
   * - ``hash_spread_1_2``
     - Release 1.2 only. The exact 5-tuple pass at 1,024 buckets shares a
       bucket in all three tables for 2 key pairs in 200 seed draws, where
       the keyed BLAKE2b baseline's largest draw is 0 and independent
       hashing expects about 1.5. The other 80 targets are met.

Integration should also know that ``TABLES`` stays 2, where the statement of
work asked for the value nearest 80,000 cells, and that the layout figures
above will change with the floorplan that follows.

Releases 1.1 and 1.2
--------------------

Release 1.2 is a functional ECO of release 1.1 that changes only the bucket
address. Release 1.1 hashes every candidate table of a pass from one fold of
the masked key; release 1.2 gives each table a fold of its own, a seed
constant and a stronger mix (interface specification, Bucket address). The
ports, pins, outline, registers, timing budgets and the ring's registers are
the same in both. The two releases place the same rule in different buckets,
and the ID register reads the same in both, so the software that places rules
must know from the part's documentation which release it drives and compute
that release's function. In release 1.1 a table of size code 17 or more
reaches only 2^16 of its buckets. The hand-off views of release 1.2 are in
``views/eco1/``, and those of release 1.1 stay in ``views/``.

S45 1.0
-------

S45 is a derivative part of release 1.2. Its function, ports, port names,
clocks, modes, constraints and port budgets are those of release 1.2, and
only the outline, the macros and the ID register differ. Each of the four
256x128 stores is built from two fakeram_256x64 side by side, so the block
holds 25 macros, and the core meets both the 62% starting utilization and the
4.5:1 aspect. Its ID register reads 0x0A7C4502 at TABLES = 2, and part code
0x45 tells software to compute release 1.2's bucket address (interface
specification, Registers).

.. list-table:: Macros of S45
   :header-rows: 1

   * - instance
     - macro
     - count
   * - ``u_rx_lane[n].u_lane.u_buffer.u_macro``
     - fakeregfile_64x64
     - 16
   * - ``u_pass_seq.u_context_lo.u_low``, ``.u_high`` and the same for
       ``u_context_hi``
     - fakeram_256x64
     - 4
   * - ``u_profile_table.u_descriptor_lo.u_low``, ``.u_high`` and the same
       for ``u_descriptor_hi``
     - fakeram_256x64
     - 4
   * - ``u_rob.u_store.u_macro``
     - fakeram_256x64
     - 1

The block is 350.03 x 81.54 um [S], with a core of 345.71 x 77.22 um
(4.48:1) inside the same 2.16 um ring as the releases. Pins keep their edges,
layers and sizes, and their order along each edge, but every position moves.

.. list-table:: Pin positions of S45 [S]
   :header-rows: 1

   * - pins
     - edge
     - position
   * - RX 0 to 7, 67 pins a lane, each clock among its data
     - south
     - x 2.2 to 63.4 um, 7.6 um a lane
   * - TX 0 and 1
     - south
     - x 157.3 to 172.0 um, ``tx_clk`` at 164.7 um
   * - RX 8 to 15
     - south
     - x 286.7 to 347.8 um
   * - lookup
     - north
     - x 139.6 to 174.7 um
   * - ``core_rst_n``, ``core_clk``
     - north
     - x 174.9 and 175.1 um
   * - result
     - north
     - x 175.3 to 186.6 um
   * - ring, scan and test
     - west
     - y 2.4 to 79.2 um

Figures marked [S] come from the routed layout of S45 (the S45 run record).
The hand-off views of S45 are in ``views/s45/``. Its abstract is its own, and
its timing views are written from its own layout, so a top built for release
1.2 must take them again.

S45 1.1
-------

S45 1.1 is S45 laid out again for tape-out. Function, ports, pins, outline,
macros, clocks, modes and functional constraints are S45 1.0's, and its ID
register reads the same. Three things differ at the block's edge: the scan
chains, the spare cells, and the timing views, which are written from its own
layout and are in ``views/s451/``.

.. list-table:: Chains of S45 1.1 [S1]
   :header-rows: 1

   * - chains
     - domains in shift order
     - flops
     - lockup latch
   * - 0 to 15
     - ``rx_clk[n]`` (145 flops), then ``core_clk``
     - 387
     - ``scan_lockup_n``, on ``rx_clk[n]``
   * - 16
     - ``tx_clk`` (164 flops), then ``core_clk``
     - 387
     - ``scan_lockup_16``, on ``tx_clk``
   * - 17
     - ``ring_clk`` (108 flops), then ``core_clk``
     - 387
     - ``scan_lockup_17``, on ``ring_clk``
   * - 18 to 27
     - ``core_clk``
     - 387
     - none
   * - 28 to 31
     - ``core_clk``
     - 388
     - none

A pattern shifts in 388 cycles, against 700 in S45 1.0. Every ``scan_in[n]``
is timed on the clock of its chain's first domain, and every ``scan_out[n]``
on ``core_clk``, with the 200 ps budgets of the releases. A lockup latch is
open while its clock is low, so the core flop after it still takes the last
lane, TX or ring flop's old value when the test clock reaches the two clock
pins up to about 4 ns apart.

The PHY and the chip must keep the test clock's skew between any two clock
pins of the block within 1 ns, either way, in shift. The shift constraints
(``constraints/shift_s451.sdc``) time every path between clocks with that
much uncertainty, and the scan shift simulation flushes every chain with the
lane, TX and ring pins 1 ns late and then 1 ns early against ``core_clk``.
``scan_en`` may change from 0.91 to 8.32 ns after the test clock's edge at the
``core_clk`` pin [S1]. The window is measured with all clock pins up to 1 ns
apart, at SS and FF on the routed layout, by ``make s451_scan_enable``.

The block holds 33 clusters of spare cells [S1] for metal-only fixes. Each
holds two each of INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1 and
AO22x1 (a 2-to-1 mux with one of the inverters), one SDFHx1 and one TIELOx1
that ties every input low. The gates are named ``spare_<cluster>_<cell>_<copy>``
and the flops ``spare_<cluster>_flop``. Sixteen flops stand beside the lane
buffers on their lane's clock, and the other 17 on ``core_clk``, each already
on its clock tree. Every point of the standard-cell rows lies within 31.5 um of
a spare of each kind. A fix keeps the base layers and may rewire M1 to M7 and
their vias; near the clusters 8% of the M2 and 19% of the M3 track length is
in use (medians over 10 um windows).

Figures marked [S1] come from the routed layout of S45 1.1 (the S45 1.1 run
record).

S45 1.2
-------

S45 1.2 is S45 1.1 with a metal-only functional change, made with its spare
cells. Ports, pins, outline, macros, clocks, scan chains, modes and
constraints are S45 1.1's, and so are the abstract's pins and obstructions.
Its timing views are written from its own layout and are in
``views/s452/``.

Two things change for software:

- RESPONSE_TIMEOUT has a floor. A write whose bits 15 to 0 are below 512
  stores 512, and any other write stores them as before. Reads return the
  stored value, the write response still carries the data as sent, and the
  reset value stays 2,048. At 512 the PHY and the far end keep 76 core cycles
  (51.5 ns) of the time-out between them, so a far end that needs more still
  needs a larger value.
- The ID register reads 0x0A7C4402 at TABLES = 2: part code 0x44, where S45
  1.0 and S45 1.1 read 0x45. It is the only way to tell the die that applies
  the floor.

Scan shift is unchanged, but the capture values of the eleven changed
registers follow the new logic, so test patterns must be generated from S45
1.2's netlist.

The change uses twelve spare gates, nine in cluster 22 (at 189.9, 62.0 um)
and three in cluster 23 (at 220.1, 61.9 um), and changes the masks of M2 to
M5 and V1 to V4 only [S2]. Every base layer, M1 and M6 to M9 are S45 1.1's.
Cluster 22 keeps an INV, two BUF, a NOR2, an OAI21 and two XOR2, and cluster
23 an AO22, a NAND2, an INV and two each of BUF, NOR2, AOI21, OAI21 and XOR2.
Both keep their flop and tie cell, and the other 31 clusters are untouched.
Every point of the rows still lies within 34.8 um of a free spare of each
kind [S2].

Figures marked [S2] come from the routed layout of S45 1.2 (the S45 1.2 run
record).
