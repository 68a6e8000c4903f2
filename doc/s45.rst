Derivative S45: half-height stores on a 4.5:1 strip
===================================================

S45 is release 1.2's function on a new layout that meets both outline targets
of the statement of work, 62% utilization at the start and a core aspect of
4.5:1. Releases 1.1 and 1.2 cannot meet both, because their four 256x128
stores stand as upright 84 um columns and set a core at least 84.24 um high,
which at 62% gives 3.76:1. In S45 each of those stores is built from two
256x64 macros side by side, each 42 um high, so the core height follows from
the area again. S45 is laid out anew from its own synthesis and released as
S45 1.0. Releases 1.1 and 1.2 stay as they are and keep their builds.

S45 is a derivative part, not a change to the released design. Its macro list
departs from the statement of work's (25 macros, with the context and
descriptor stores in eight 256x64 instead of four 256x128), and its limits are
locked apart in ``signoff/oloron_atcam_s45.limits.toml``, the limits of
release 1.1 with a cell ceiling of 86,000 and a die area goal of 28,850 um2.
Its sign-off configuration, ``signoff/oloron_atcam_s45.toml``, includes that
file and no other limits file. The statement of work's macro list stays that
of releases 1.1 and 1.2.

What changes
------------

Only two things change against release 1.2, and both are in files of the
derivative's own under ``s45/``, which make applies to a patched copy of the
sources under ``build/s45/src``.

- The 256x128 store wrapper (``sram_256x128``) holds two fakeram_256x64
  macros, ``u_low`` for bits 63 to 0 and ``u_high`` for bits 127 to 64. Both
  take the same clock, enable, write and address. Ports and the one-cycle read
  latency are those of the single macro. The four stores (context low and high,
  descriptor low and high) thus become eight macros.
- The ID register names the part and its bucket-address function (interface
  specification, register map). Releases 1.1 and 1.2 both read 0x0A7C01nn,
  so software cannot tell which bucket address to compute. S45 reads
  0x0A7C45nn, where part code 0x45 means S45 with release 1.2's bucket
  address, and the low byte stays TABLES, so software that reads TABLES
  from the low byte still finds 2. The interface specification lists the ID
  of each release, and the derivative's patch changes the testbench's ID
  check to 0x0A7C45 with TABLES in the low byte.

Ports, port names, clocks, modes and constraints are those of release 1.2.
The abstract is new, since the die and every pin move (integration notes),
and the timing views are written again from the S45 layout. TABLES stays 2,
and all 16 lane buffers, the eight 256x64 store macros and the reorder buffer
stay at full size.

Outline
-------

With C the synthesized cell area and M the macro area,

   M = 16 x 8.36 x 28 + 9 x 16.72 x 42 = 10,065.4 um2

the same as before, since eight 256x64 have the area of four 256x128. No
macro sets a least height any more (the tallest stack is the two tiers of lane
buffers, 64 um with their halos), so

   A = (C + M) / 0.62,   H = sqrt(A / 4.5) to the nearest row pair (0.54 um),   W = A / H down to the site grid (0.054 um)

The figures below take C from release 1.2's synthesis (commit f724028), since
the store change adds no cells. The derivative's own synthesis later gave
6,487.8 um2, and with it a core of 345.71 x 77.22 um (4.48:1) and a die of
28,541 um2 (S45 run record). The floorplan stage computes them again from
the derivative's own netlist and writes them to ``outline.txt``, and the
floorplan check holds the layout to them.

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - value
   * - cell area C, release 1.2's synthesis
     - 6,557.4 um2
   * - macro area M
     - 10,065.4 um2
   * - core area A at 62%
     - 26,810.9 um2
   * - height, sqrt(A / 4.5) = 77.19 um, to 143 row pairs
     - 77.22 um
   * - width, A / H = 347.20 um, down to 6,429 sites
     - 347.17 um
   * - aspect and start utilization
     - 4.496:1 and 62.0%
   * - die with the 2.16 um margin ring
     - 351.49 x 81.54 um = 28,660 um2 (goal at most 28,850 um2)

The margin ring stays at 2.16 um, the width of the ring in releases 1.1 and
1.2, and the die then meets the derivative's goal of 28,850 um2 (its locked
limits, derived there at 62% and 4.5:1 with this ring) with 190 um2 to spare.
Release 1.1's goal of 28,600 um2 does not apply to S45. At this ring the
die stays within the goal up to C = 6,669 um2, 1.7% above release 1.2's
synthesis, and the floorplan check compares the die with the goal on every
run.

Floorplan
---------

The strip is arranged by the data flow. The lanes stay on the south edge in
the PHY's order (RX 0 to 7, TX, RX 8 to 15) with each lane clock in the middle
of its data pins, the lookup and result ports at the north centre, and the
ring and test ports on the west edge, as in release 1.2.

At 77.22 um the height holds a 42 um macro with 33 um of rows above it, two
tiers of lane buffers with a 13.2 um band above them, or a store and a lane
buffer with 1.2 um between their halos, which leaves no rows. We counted the
arrangements of the nine 256x64 and the 16 lane buffers (8.36 um wide,
12.36 um with halos) with the same centre of 31.52 um:

.. list-table:: Arrangements for a core of 347.17 um
   :header-rows: 1

   * - arrangement
     - width
     - RX 0 pins to the middle
     - context to descriptor
   * - one tier of 16 lane slots, stores at the ends
     - 421 um, too wide
     - none
     - none
   * - two tiers, stores at the ends as in release 1.2
     - slots of 15.50 um
     - about 70 um
     - about 290 um
   * - two tiers, stores along the south edge of the middle
     - slots of 15.50 um
     - about 170 um
     - about 120 um

A store takes 47.92 um: its two halves face each other across a channel of
6.48 um between their halos, so that the address, enable and write nets are
shared in one channel and both halves' data leave through it. The two-tier
arrangements have the same width, and the choice turns on which wire is
scarcer. Release 1.2's worst setup paths are the store reads into the hash
and compare (descriptor into table 0's first mix at +21.1 ps, context into the
compare at +35 ps at placement in the floorplan record), and these sit in
stages of the reissue loop that cannot be pipelined. With the stores at the
ends of a strip 10% longer, they would lose about 10% more wire. The lane
word has a cycle of its own for the transport (cycle 2 below), with about
110 ps of wire against 658 ps. We take the stores along the middle.

.. list-table:: Sections of the core, west to east
   :header-rows: 1

   * - section
     - width
     - contents
   * - lane slots 0 to 3
     - 4 x 15.50 um
     - RX 0 to 7, two tiers of buffers at each slot's outer end as in release
       1.2, with the 13.2 um band above the upper tier for the lane words
   * - context
     - 2 x 47.92 um
     - context low, then context high, each a facing pair on the south edge
   * - centre
     - 31.52 um
     - a 10.8 um channel under the TX pins, then the reorder buffer on the
       south edge, pins facing the channel
   * - descriptor
     - 2 x 47.92 um
     - descriptor low, then descriptor high, each a facing pair on the south
       edge
   * - lane slots 4 to 7
     - 4 x 15.50 um
     - RX 8 to 15

The slots take what the other sections leave, so their width follows from
the synthesized area. All nine 256x64 stand on the core's south edge, where
they need no halo, so the 33 um band above them runs unbroken from one lane
region to the other, and the lane regions' 13.2 um bands open into it. The
band carries the lane words, ``deskew``, the gearbox, ``compare``,
``pass_seq``, ``hash_issue``, the TX buffer and the result registers. No unit
is fenced. The compare and the hash read from both the context and the
descriptor pairs, so the placer is left to put them near the centre, where the
worst read runs about 90 um across and 40 um up, against about 140 um in
release 1.2. The lookup and result pins lie over the band, where in release
1.2 part of them lay over the reorder buffer. The TX pins (132, at a pitch of
0.112 um) stand over the centre's channel and the halos beside it, and the
lane pins at 0.116 um (134 in a slot).

Every macro stands upright (R0 or MY) with its origin on the site grid in x
and on the M4 track grid (0.048 um) in y. The floorplan script finds the
macros by master and instance name, places them from these sections, and stops
when a slot is narrower than a lane buffer with its halos or when the count of
macros is not 25. The floorplan check holds the die to the goal of the
layout's limits file.

Reissue loop
------------

No stage of the loop moves, so it stays at 9 of its 11 cycles (plan, reissue
loop). The wire changes as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - worst wire, release 1.2
     - worst wire, S45
   * - 1
     - lane buffer read into the lane output register
     - inside the slot
     - inside the slot
   * - 2
     - lane word to the deskew register
     - about 130 um
     - about 220 um
   * - 3, 4
     - gearbox, compare
     - inside the band
     - inside the band
   * - 5
     - merge with the context best, escalation decision
     - context read, about 140 um
     - about 90 um
   * - 6 to 8
     - key masked with the descriptor, hash
     - descriptor read, about 140 um
     - about 130 um
   * - 9
     - request into the TX buffer
     - centre
     - centre

Macro power
-----------

By the statement of work a two-clock macro draws 2 mW and a 256x64 4 mW:

   16 x 2 + 8 x 4 + 4 = 68 mW, against 60 mW for releases 1.1 and 1.2

The 8 mW more come from the specification's figure for a pair of 256x64
against one 256x128 (6 mW). The stores' 32 mW now lie along the south edge of
the middle, and the lane buffers' 32 mW at both ends of the strip, where in
release 1.2 the stores stood at the ends and the lanes between them. A 256x64
draws 5.7 uW/um2 by these figures against 4.3 for a 256x128, and the lane
slots are 19% narrower, so the local density rises by 1.2 to 1.3 times. The
grid stays that of release 1.2 at first: M5 and M6 straps, an M5 grid of its
own over each macro, and M7 strap pairs 5.4 um apart along the whole strip.
Scaled by the density, release 1.2's 1.59% and 1.73% would reach 1.9% to
2.2%, so the drop is measured on the first routed layout, and the M5 grid over
the macros is tightened if it exceeds 1.8% on either rail.

What we expect against release 1.2
----------------------------------

- Setup. Release 1.2's worst path (+21.1 ps at SS) runs from a descriptor
  read at the strip's east end into table 0's first mix in the middle. In S45
  the store reads are shorter by up to 50 um, so these paths should gain 5 to
  25 ps at about 0.5 ps/um of buffered wire at SS. The lane words grow longer
  instead, by about 90 um or 45 ps, in a cycle that holds only the buffer's
  read register and the wire. The store figures rest on the 256x64's
  typical-only view with the 10% derate, and are estimates.
- Clock trees. core_clk's farthest sinks lie about 9 um further from the
  north-centre root, and the macros nearer it, so insertion should change by
  under 10 ps from 220.7 ps. The lane trees stay inside their slots.
- Hold. The store inputs need about 50 ps of hold at every corner, and now the
  inputs of eight macros share the channels and the band above the stores. Hold cells should
  grow with the number of macro inputs (74 on a 256x64 against 138 on a
  256x128, so 592 against 552 on the stores).
- IR drop. As in the macro power section, up to 2.2% on the present grid,
  which the first routed layout decides.
- Gray buses. They stay inside their lane slots, which are 15.50 um wide
  against 19.1 um, so spread and launch should change little.

S45 1.1
-------

S45 1.1 is a new layout of S45 from its own synthesis, with the same RTL and
function, for a chip team that tapes it out. It changes four things that S45
1.0's records show: the scan chains are balanced across domains, spare cells
are placed for metal-only fixes, hold keeps a margin for the chip's flat
timing, and the power record is split by group. Ports, clocks, the functional
constraints, the uncertainties, the 5% OCV and the 10% macro derate stay.
Scan, lockup latches and spare cells are netlist changes of the layout stage,
as scan already is. The outline, macro placement and pins stay S45 1.0's.
The build runs in ``build/s451`` from ``flow/s451_settings.tcl`` over the
release flow, and its sign-off configuration ``signoff/oloron_atcam_s451.toml``
includes the locked S45 limits file and no other.

Scan chains
~~~~~~~~~~~

S45 1.0 keeps every chain inside one domain, so the 14 core chains hold 699
or 700 flops while the lane chains hold 145, the TX chain 164 and the ring
chain 108. A pattern shifts for as long as the longest chain, 700 cycles.
The 12,388 scan flops over 32 chains give a mean of 387.1, so in S45 1.1 every
chain holds 387 or 388 flops and a pattern shifts in 388 cycles.

.. list-table:: Chain plan
   :header-rows: 1

   * - chains
     - first segment
     - lockup latch
     - second segment
     - scan_in timed on
     - scan_out timed on
   * - 0 to 15
     - RX lane n, 145 flops, in its slot
     - one, on rx_clk n
     - 242 or 243 core flops
     - rx_clk n
     - core_clk
   * - 16
     - TX, 164 flops
     - one, on tx_clk
     - 223 or 224 core flops
     - tx_clk
     - core_clk
   * - 17
     - ring, 108 flops
     - one, on ring_clk
     - 279 or 280 core flops
     - ring_clk
     - core_clk
   * - 18 to 31
     - core, 387 or 388 flops
     - none
     -
     - core_clk
     - core_clk

Each chain visits at most two domains, so there are 18 lockup points, one a
chain. The core flops are sorted west to east and cut into consecutive slices
in the order of the chains along the strip: the ring and RX 0 to 7 at the
west end, seven core chains, TX at the centre, seven core chains, then RX 8 to
15 at the east end. A mixed chain's core slice therefore starts near its own
lane slot. Inside each segment the flops keep S45 1.0's order, a snake across
the strip with the registers of each clock gate kept together.

The lockup element is a latch that is open while the launching clock is low
(``DLLx1``), hung on the same clock net as the last flop of the first segment
and placed beside it. It holds that flop's old value through the first half
of the next cycle. With the launching clock arriving at A and the capturing
clock at B, both 10 ns test clocks, the latch opens at A's falling edge and
the next flop captures at B's rising edge. With t_latch the latch's delay from
its clock and t_wire the wire to the next SI pin:

- hold slack: 5 ns - (B - A) + t_latch + t_wire - t_hold, so hold holds for B
  up to about 5 ns later than A (4.03 ns of slack at FF with B 1 ns late)
- setup slack: 5 ns + (B - A) - t_latch - t_wire - t_setup, so setup holds for
  B up to about 4.8 ns earlier than A (about 3.8 ns of slack at SS with B 1 ns
  early)

A pin-to-pin skew of the test clock of 1 ns either way therefore leaves about
4 ns of margin at both ends of the budget and at both corners. Without the
latch, a flop launching on A straight into a flop on B has only the
clock-to-output time (about 40 ps at FF) against 1 ns of late B, and the chain
drops a bit. The tree builder may put the latch on another leaf of A's tree
than the flop before it, so the path into the latch is a same-clock hold path,
which the flow's hold repair covers in func. The integration notes give the
1 ns as the budget that the PHY must meet on the clock pins in shift.

Synchronizer stages keep their plain flops and stay out of the chains, so no
chain can end on one. Spare flops (below) are named ``spare_*``, are created
after stitching and stay out of the chains too. Every chain ends on a core
register, so every ``scan_out[n]`` is timed on core_clk in both modes with its
200 ps budget. That is the only change to the functional constraints' ports.
``ports.sdc`` takes the chains' end clock from a variable that
``constraints/func_s451.sdc`` and ``constraints/shift_s451.sdc`` set before
they read the mode's file, so the output delays are set once, on core_clk.

Shift constraints
~~~~~~~~~~~~~~~~~

``constraints/shift_s451.sdc`` times the 19 test clocks together. Each pin
keeps its clock name and 10 ns period, and every pair of different clocks gets
1 ns of setup and hold uncertainty for the pin-to-pin skew. The functional
crossing bounds of ``crossings.sdc`` are not read in this mode, because their
clock-to-clock hold cuts would also cut the lockup points. In their place
``constraints/scan_lockup.sdc`` keeps the same 600 ps bound with hold cut on
the paths from another clock into the D pins of the registers that a crossing
reaches: every synchronizer's first stage, the TX lane's data register, the
ring node's captured request and response, and each lane's control flag
register. The reset ports keep their bound into the reset synchronizers. No exception
ends on an SI pin, a latch or a scan output, so the lockup points are timed
with the full skew.

``scan_en`` is held at 1 in shift and at 0 in func by case analysis, so
neither mode times its change between shift and capture. Its buffer tree of
S45 1.0 (fanout 32 a level) stays. An own timing script times ``scan_en`` from
the port to every SE pin at SS and FF without case analysis, and the
integration notes give the window in which the tester may change it, with the
clock pins up to 1 ns apart.

Spare cells
~~~~~~~~~~~

A metal-only fix needs the gates that a fix here would take, near the logic it
changes. The ASAP7 library has no 2-to-1 mux, so its place is taken by an
``AO22x1`` with the select inverted by the cluster's inverter.

.. list-table:: Spare kit (one cluster)
   :header-rows: 1

   * - cell
     - count
     - area um2
     - use
   * - INVx2
     - 2
     - 0.117
     - inversions, mux select
   * - BUFx2
     - 2
     - 0.146
     - buffering, delay
   * - NAND2x1, NOR2x1
     - 2 each
     - 0.350
     - gating and decode
   * - AOI21x1, OAI21x1
     - 2 each
     - 0.467
     - and-or logic
   * - XOR2x1
     - 2
     - 0.350
     - parity, compare, hash
   * - AO22x1
     - 2
     - 0.262
     - 2-to-1 mux with an inverter
   * - SDFHx1
     - 1
     - 0.365
     - a register, core_clk in the band, the local lane clock in a lane slot
   * - TIELOx1
     - 1
     - 0.044
     - ties every input of the cluster low

A cluster is 2.10 um2 and 7.8 um of row. The clusters stand on a pattern
derived from the floorplan:

- one beside each of the 16 lane buffers, on the side toward the middle and
  at its mid-height, with its flop on that lane's clock
- a row of 12 along the middle of the band above the stores, at a pitch of
  30 um
- one in each column of rows beside the stores (the four store channels and
  the centre channel) where no cluster stands within 20 um, five in all

That is 33 clusters, 69.3 um2 or 1.07% of S45's synthesized cell area
(6,487.8 um2). The lane strips are 2.95 um wide and the store channels 6.48 um,
narrower than a cluster, so the flow places every cell of a cluster at the
cluster's point and the detailed placer spreads them over the nearest rows.
The start utilization stays 62.0% at the floorplan, where the synthesized
netlist is placed. The spares add 0.26% of the core when they are placed after
global placement, as scan does. An own check measures the largest Euclidean
distance from the rows, sampled at 1 um along each fourth row, to the centre of
the nearest spare of each kind on the final layout, and fails above 40 um.

The spare gates are placed after global placement, marked dont_touch, and
keep their places through detailed placement, repair and the tree. A spare
flop is not marked, because a dont_touch register stops the tree builder. Its
clock pin is on its domain's clock from the start, so that the tree builder
balances it like any other sink: a fix that takes it then needs no clock
wire, and it moves no tree's skew. The price is its clock pin's power, about
1.2 uW a flop on core_clk and 0.7 uW on a lane clock, some 30 uW for all 33.
Its D, SI and SE are tied low, so it holds 0 and never switches. The spare
flops stay out of the chains.

A metal-only fix may use M1 to M7 and every via. The base layers, the cells
and the tie cells stay. The record gives the routing left near each spare as
the free tracks on M2 and M3 in the 10 um around it at the final stage.

Hold margin
~~~~~~~~~~~

S45 1.0 met hold by +3.9 ps at FF, on ``lkp_key[91]`` into
``u_admit.key[91]``. When a chip times a block flat, hold inside the block has
read 4 to 6 ps worse than in the block's own sign-off, so S45 1.1 keeps at
least +6 ps at every corner in both modes. The sign-off configuration adds a
goal on ``hold_slack_ns`` of at least 0.006.

The cause, traced on S45 1.0's rebuilt layout (same DEF as released), is the
routed repair's trigger. The ECO passes repair only when some slack is
negative, so their 5 ps margin was never applied to a layout whose hold was
already positive. The lookup key's register sits behind the key clock gate,
21.5 ps after the mean clock arrival that the port budget counts from, and the
path kept the single delay cell that the repair after the tree had given it.
In S45 1.1 the routed repair runs wherever hold lies below its target, and
the target rises from 5 to 15 ps (10 to 15 ps after the tree): the sign-off's
extraction reads short paths up to 7.2 ps below the flow's (an RX input at
SS).

Records
~~~~~~~

The power by group of release 1.2, S45 1.0 and S45 1.1 comes from the
sign-off's own power figures on the workload of one whole sign-off run, with
the rise of S45 over release 1.2 split into the macros' own Liberty power and
the statement of work's 8 mW. Power is not tuned.
