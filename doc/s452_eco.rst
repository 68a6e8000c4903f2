S45 1.2 metal-only ECO
======================

S45 1.2 is S45 1.1 with one functional change, made on S45 1.1's routed
database with its spare cells alone. Every base layer, the clock tree, the
ports and the outline stay as S45 1.1 was released. This note is the plan of
the change: the gates, the spares that carry them, the wires and the expected
timing.

Function
--------

RESPONSE_TIMEOUT gets a floor. A write whose bits 15 to 0 are below 512 stores
512, and any other write stores bits 15 to 0 as before. The block's own worst
response time is 436 core cycles (the block, a lane skew of 32 blocks and a
full far-end queue), so any value below that takes the link down under a full
queue. 512 is the smallest power of two above 436, so the compare reads bits
15 to 9 only. The floor only removes values that no far end can meet: at 512
the PHY and the far end's SRAM keep 76 cycles (51.5 ns) between them, so
software must still program the block's share plus their time. The reset
value stays 2,048 and the ring's write response still returns the data as
sent. The time-out counter and its compare are unchanged, so a write below
the running count acts as it did in S45 1.1, now with the stored value.

The ID register reads part code 0x44, so that software can tell S45 1.2 from
S45 1.0 and 1.1 (0x45). 0x44 differs from 0x45 in bit 0 of the part code,
which is bit 8 of the register. Clearing a bit removes the ID term from that
bit's read logic, which takes one gate held at a constant, where 0x47 would
add a term (an AND gate in bit 9's read path, on a path with 41 ps of setup
slack at SS).

The patch is ``eco/s452.patch`` over S45's sources.

Gate-level change
-----------------

The patched synthesis was compared with S45 1.1's routed netlist, both cut at
registers, clock gates and macros, with ``make s452_points``. Of the 1,284
compare points of ``u_config``, 11 differ: the D inputs of
``response_timeout_q[9:0]`` and of ``rdata_q[8]``. The first ten follow from
the floor, the last from the part code. After the ECO, the routed netlist is
proved equal to the patched synthesis at every compare point, these eleven
included, and the patched synthesis equal to the patched RTL.

In S45 1.1 each bit of ``response_timeout_q`` is a scan flop whose D comes
from an AO32 cell, ``(q & hold) | (data & enable)``, with ``hold`` low during
reset and during a write. The write enable reaches bits 0, 1, 2, 3 and 5 on
net ``_019495_`` (driver ``_048703_``) and bits 4 and 6 to 15 on net
``_019497_`` (``_048705_``, the enable with reset folded in).

.. list-table:: Register inputs that change
   :header-rows: 1

   * - bit
     - AO32
     - pin moved
     - from
     - to
   * - 0
     - ``_048706_``
     - B2
     - ``_019495_``
     - ``write_low``
   * - 1
     - ``_048708_``
     - B1
     - ``_019495_``
     - ``write_low``
   * - 2, 3, 5
     - ``_048710_``, ``_048712_``, ``_048716_``
     - A2
     - ``_019495_``
     - ``write_low``
   * - 4, 6, 7, 8
     - ``_048714_``, ``_048718_``, ``_048720_``, ``_048722_``
     - B2
     - ``_019497_``
     - ``write_low_nr``
   * - 9
     - ``_048724_``
     - B1
     - ``_014932_`` (data bit 9)
     - ``next_bit_9``

With ``any`` meaning that one of the write data bits 15 to 9 is set, bits 8
to 0 store ``data & any`` and bit 9 stores ``data[9] | ~any``. Because
``hold`` is low in a write, gating the enable of bits 8 to 0 with ``any``
stores 0 in them, and their reset and hold behaviour is unchanged. Bits 15 to
10 are zero whenever the floor applies, so they do not change. Bit 9's new
data input is 1 whenever the capture register holds 0, but its enable
``_019497_`` has the reset folded in, so bit 9 still resets to 0 and the
register to 2,048. A ring reset resets no register.

For the ID, bit 8 of the read data has an AND5 (``_047408_``) whose input E is
the inverted ``hit_id_q``. Holding E high removes the ID term from bit 8 and
from no other bit.

Gates
-----

The write data come from the ring node's capture register, whose inverted
outputs (``QN``, written ``n10`` and so on) stand beside spare cluster 22.
The kit has no AND2, OR2 or MUX2: an AO22 with B1 and B2 left tied low is an
AND2, an AOI21 with B left tied low is a NAND2 of A1 and A2, and an OAI21 with
A2 left tied low is a NAND2 of A1 and B. Other pins tied low give an inverter
or a constant instead.

.. list-table:: Spare gates
   :header-rows: 1

   * - gate
     - kind
     - cluster
     - function
   * - ``any_10_11``
     - NAND2
     - 22
     - ``~(n10 & n11)``, bit 10 or 11 set
   * - ``any_12_13``
     - NAND2
     - 22
     - ``~(n12 & n13)``
   * - ``zero_10_13``
     - NOR2
     - 22
     - bits 10 to 13 clear
   * - ``zero_14_15``
     - AO22 as AND2
     - 22
     - ``n14 & n15``
   * - ``any_10_15``
     - OAI21, A2 tied
     - 22
     - ``~(zero_10_13 & zero_14_15)``
   * - ``zero_10_15``
     - AO22 as AND2
     - 22
     - ``zero_10_13 & zero_14_15``
   * - ``any_9_15``
     - AOI21, B tied
     - 22
     - ``~(n9 & zero_10_15)``, the value is 512 or more
   * - ``next_bit_9``
     - AOI21, B tied
     - 22
     - ``~(n9 & any_10_15)``, that is ``data[9] | zero_10_15``
   * - ``write_low``
     - AO22 as AND2
     - 23
     - ``_019495_ & any_9_15``
   * - ``write_low_nr_n``
     - NAND2
     - 23
     - ``~(_019497_ & any_9_15)``
   * - ``write_low_nr``
     - INV
     - 23
     - ``_019497_ & any_9_15``
   * - ``one``
     - INV, input tied
     - 22
     - constant 1 for ``_047408_`` E

Twelve gates in all, nine in cluster 22 and three in cluster 23. The second
enable is a NAND2 and an inverter rather than an AO22, so that cluster 23
keeps an AO22: with all four AO22 of clusters 22 and 23 taken, a point of the
top row at (205.2, 79.0) um lay 47.4 um from the nearest one, beyond the
kit's reach of 40 um. The committed list is ``eco/s452_spares.txt``. It names each gate's kind, cluster and
inputs, and the ECO stage takes the first free spare of that kind in the
cluster and stops on a shortfall.

Spares and wires
----------------

Cluster 22 stands at (189.9, 62.0) um, 5.0 um from the centre of the capture
register's bits 9 to 15 and 21.7 um from the centre of
``response_timeout_q``. Cluster 23 stands at (220.1, 61.9) um, 8.5 um from the
register and 34.9 um from the write data. Every spare lies within the kit's
reach of 40 um of each pin that it connects to. The other clusters near
``u_config`` (21 at 51.5 um and 24 at 38.1 um from the register) are not
used.

.. list-table:: Nets to be added or routed again
   :header-rows: 1

   * - net
     - from
     - to
     - estimate
   * - write data bits 9 to 15 (QN)
     - capture register
     - cluster 22
     - 3 to 6 um each
   * - ``any_9_15``
     - cluster 22
     - cluster 23
     - 31 um
   * - ``next_bit_9``
     - cluster 22
     - ``_048724_``
     - 23 um
   * - ``one``
     - cluster 22
     - ``_047408_``
     - 13 um
   * - ``_019495_``, ``_019497_``
     - enables
     - cluster 23
     - 16 and 9 um
   * - ``write_low``, ``write_low_nr``
     - cluster 23
     - nine AO32 cells
     - 8 to 13 um each
   * - inner nets of cluster 22
     - cluster 22
     - cluster 22
     - under 2 um each

Every net that gains or loses a pin loses its wires and is routed again, 25
nets in all: twelve new ones, the enables, the write data bits, data bit 9's
inverter output, ``hit_id_q``'s output and the two clusters' tie nets. Their
wires in S45 1.1 reach M5, so the ECO routes on M2 to M5. M1 (pin access and
via landings), V1 to V4 and M2 to M5 change, and M6 to M9 keep their masks.
Every other net is held as it is, since the router moves the neighbours of
what it routes.

Timing estimate
---------------

S45 1.1's routed timing at the changed inputs, before the ECO: setup slack
161.8 to 218.4 ps at SS at ``response_timeout_q[9:0]`` and 41.1 ps at
``rdata_q[8]``, and hold slack 45.8 to 68.8 ps at FF, from the flow's timing
with the clock uncertainty of sign-off. The worst setup path into the time-out
register runs from ``hit_timeout_q`` through the write enable.

- The enable paths gain one AO22 (about 35 ps at SS with five loads) and
  about 25 um of wire, some 70 ps in all, which leaves about 90 ps at SS.
- The write data paths go through five gates (about 130 ps at SS) and 55 um
  of wire from the capture register, which launches about 160 ps before the
  enable in S45 1.1. They are expected to stay above 100 ps.
- Hold at FF on the changed paths gains delay. The rerouted nets' other
  sinks can see shorter or longer wires, and the capture register's outputs
  gain eight loads, so every path through the 25 nets is timed again, in both
  modes, rather than taken from this argument.
- The ID bit's input becomes a constant, so bit 8's read path can only get
  faster (41.1 ps of setup slack at SS before).

No path is expected near the 6 ps hold goal or near zero setup slack, so the
ECO plans no timing repair. If one is needed, it may only use spare cells or
another route. The 31 um net ``any_9_15`` is driven by an AOI21, whose rising
edge is the slowest stage; if its slew or slack comes out low, a BUFx2 of
cluster 22 can drive it.

Scan shift does not change, since no SI or SE pin moves. Capture changes at
the eleven flops, so test patterns must come from S45 1.2's netlist. The
rerouted outputs of the capture register also carry chain hops, which the
sign-off timing in shift covers.

Verification
------------

S45 1.2 has a sign-off configuration of its own with S45's locked limits, a
``[frozen]`` table against S45 1.1's final layout (base layers, ports, pins,
outline and clock tree kept, and every layer above the fix held), and S45
1.1's hold goal. The patch in ``eco/`` carries the tests: writes of 0, 1,
511, 512, 513, 0xFFFF and 0xFFFF0000 with their read-backs and responses,
a lost-bucket run with the time-out written as 1, and the ID read. They run
in the sign-off bench and on the routed netlist. The scan shift and reset
simulations, the skew runs, the spare check, the hand-off views and the
release record are all redone on the ECO's layout.

What stays of the kit
---------------------

.. list-table:: Spares left near ``u_config``
   :header-rows: 1

   * - cluster
     - left after the ECO
   * - 22
     - INV, 2 BUF, NOR2, OAI21, 2 XOR2, the flop and the tie cell
   * - 23
     - AO22, NAND2, INV, 2 each of BUF, NOR2, AOI21, OAI21 and XOR2, the flop
       and the tie cell
   * - 21, 24, 31
     - full
