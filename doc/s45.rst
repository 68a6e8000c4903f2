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
  0x0A7C4522 at TABLES = 2.

Ports, port names, clocks, modes, constraints and timing views are those of
release 1.2. TABLES stays 2, and all 16 lane buffers, the eight 256x64 store
macros and the reorder buffer stay at full size.

Outline
-------

With C the synthesized cell area and M the macro area,

   M = 16 x 8.36 x 28 + 9 x 16.72 x 42 = 10,065.4 um2

the same as before, since eight 256x64 have the area of four 256x128. No
macro sets a least height any more (the tallest stack is the two tiers of lane
buffers, 64 um with their halos), so

   A = (C + M) / 0.62,   H = sqrt(A / 4.5) to the nearest row pair (0.54 um),   W = A / H down to the site grid (0.054 um)

The figures below take C from release 1.2's synthesis (commit f724028), since
the store change adds no cells. The floorplan stage computes them again from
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
1.2, and the die then meets the goal with 190 um2 to spare. At this ring the
die stays within the goal up to C = 6,669 um2, 1.7% above release 1.2's
synthesis, and the floorplan check compares the die with the goal on every
run.

Floorplan
---------

The strip is arranged by the data flow. The lanes stay on the south edge in
the PHY's order (RX 0 to 7, TX, RX 8 to 15) with each lane clock in the middle
of its data pins, the lookup and result ports at the north centre, and the
ring and test ports on the west edge, as in release 1.2.

At 77.22 um the height holds a 42 um macro and 33 um of rows above it, but
never two macros one above the other. We counted three arrangements of the
nine 256x64 and the 16 lane buffers (8.36 um wide, 12.36 um with halos):

.. list-table:: Width of the strip, in um, for a core of 347.17 um
   :header-rows: 1

   * - arrangement
     - macros
     - lanes and centre
     - total
   * - one tier of 16 lane slots, stores at the ends
     - 4 x 47.92
     - 16 x 12.36 + 27.2
     - 416.6
   * - two tiers, stores at the ends as in release 1.2
     - 4 x 47.92
     - 8 x 13.36 + 48.6
     - slots of 13.36 um, 1.0 um of rows beside the buffers
   * - two tiers, stores along the south edge of the middle
     - 4 x 47.92 + 27.2
     - 8 x 16.04
     - 347.17

A store takes 47.92 um: its two halves face each other across a channel of
6.48 um between their halos, so that the address, enable and write nets are
shared in one channel and both halves' data leave through it. Only the third
arrangement leaves rows beside the lane buffers, so we take it. From west to
east:

.. list-table:: Sections of the core
   :header-rows: 1

   * - section
     - width
     - contents
   * - lane slots 0 to 3
     - 4 x 16.04 um
     - RX 0 to 7, two tiers of buffers at each slot's outer end as in release
       1.2, with the band above the upper tier (13.2 um) for the lane words
   * - context
     - 2 x 47.92 um
     - context low, then context high, each a facing pair at the south edge
   * - centre
     - 27.2 um
     - the reorder buffer at the north edge under the result pins, pins facing
       west into a 6.48 um channel, and the TX buffer and lane logic at the
       south edge under the TX pins
   * - descriptor
     - 2 x 47.92 um
     - descriptor low, then descriptor high, each a facing pair at the south
       edge
   * - lane slots 4 to 7
     - 4 x 16.04 um
     - RX 8 to 15

The stores stand at the south edge of the middle, with no halo against the
core's edge. The 33 um band above them runs on from the lane slots' north
band and carries the lane words, ``deskew``, the gearbox, ``compare``,
``pass_seq`` and ``hash_issue``. The context pairs lie on the lookup side of
the centre and the descriptor pairs on the result side, so that a context read
rises straight into the compare and the hash, and a descriptor read straight
into ``hash_issue``. The lookup pins lie over that band and the west half of
the reorder buffer, as in release 1.2, where they lay over its centre.

Every macro stands upright (R0 or MY) with its origin on the site grid in x
and on the M4 track grid (0.048 um) in y. The floorplan script finds the
macros by master and instance name, places them from these sections, and stops
when a section is narrower than what it holds.

Macro power
-----------

By the statement of work a two-clock macro draws 2 mW and a 256x64 4 mW:

   16 x 2 + 8 x 4 + 4 = 68 mW, against 60 mW for releases 1.1 and 1.2

The 8 mW more come from the specification's figure for a pair of 256x64
against one 256x128 (6 mW). The stores' 32 mW now lie along the south edge of
the middle, and the lane buffers' 32 mW at both ends of the strip, where in
release 1.2 the stores stood at the ends and the lanes between them. The power
grid is unchanged: M5 and M6 straps, an M5 grid of its own over each macro,
and M7 supply pins 5.4 um apart along the whole strip.

What we expect against release 1.2
----------------------------------

- Setup. Release 1.2's worst path (+21.1 ps at SS) runs from a descriptor
  read at the strip's east end into table 0's first mix in the middle. In S45
  the descriptor pairs lie below ``hash_issue``, so this path should gain. The
  lane words grow longer instead: RX 0 now starts about 170 um from the
  centre, against 100 um before, and has one cycle (cycle 2 of the reissue
  loop) for the transport into the deskew register. Taking about 0.5 ps/um for a
  buffered wire at SS, the worst lane word should lose about 35 ps from a
  cycle of 678 ps that holds only the buffer's read register and wire.
- Reissue loop. It stays at 9 of its 11 cycles, since no stage moves. The
  strip is 10% longer, and only cycle 2 carries the extra wire.
- Clock trees. core_clk's sinks at the ends lie about 25 um further from the
  north-centre root, so insertion should grow by some 15 ps from 220.7 ps; the
  macros lie nearer the root. The lane trees stay inside their slots.
- Hold. The store inputs need about 50 ps of hold at every corner, and now the
  inputs of eight macros share the rows above the stores. Hold cells should
  grow with the number of macro inputs (74 on a 256x64 against 138 on a
  256x128, so 592 against 552 on the stores).
- IR drop. The stores' power spreads over eight columns in the middle
  instead of four at the ends, and the lane buffers' power over the ends. With
  8 mW more we expect a drop near release 1.2's 1.6% to 1.7%.
- Gray buses. They stay inside their lane slots, which are 16.04 um wide
  against 19.1 um, so spread and launch should change little.
