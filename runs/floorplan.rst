Floorplan, pins, power grid, scan and placement
===============================================

The present outline starts at 62% utilization. It replaced a first outline
at 4.5:1 that started at 47.3%, whose record follows the next section.

Outline at 62% at the start
---------------------------

The 256x128 macros stand upright as 84 um columns. Each column now stands
against the core's north and south edges, where it needs no halo, because no
row lies beyond it and the macro's pins and supply bars are reached from its
sides and from M5 above. The lowest core of whole row pairs that holds a column
is 84.24 um high. The width then follows from the synthesized areas at 62%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area C and macro area M (synthesis at commit 127aab0)
     - 6,432.0 um2 and 10,065.4 um2
   * - core height, 84 um column in whole row pairs of 0.54 um
     - 84.24 um
   * - core width, (C + M) / 0.62 / 84.24, down to the site grid
     - 315.85 um
   * - utilization at the start
     - 62.0%
   * - aspect ratio
     - 3.75:1 (open, ``signoff/pending`` row aspect_ratio)
   * - die, W x H, with the 2.16 um margin
     - 320.17 x 88.56 um, 28,354 um2 (goal at most 28,600 um2)

At 84.24 um a 4.5:1 core would be 379 um wide and start at 51.7%, so the two
targets cannot both hold while the columns stand upright. We keep 62% and
list the aspect ratio as open.

The floorplan script stops when a core is lower than a column. With a core
height of 80 um set for a trial:

.. code-block:: text

   core height 80.00 um given in the settings
   ERROR FLOORPLAN: core height 80.00 um is below the 84.0 um macro column

The old strip needed about 360 um (two pairs of 57.64 um, the centre of 48.6
um and 16 lane slots of at least 12.36 um). At 315.85 um the lane buffers
stand in two tiers. Each of eight slots holds the buffers of two lanes, one
above the other at the slot's outer end, with their pins toward the centre.
The slot's south edge carries both lanes' pins in the PHY's order, so the lane
on the slot's outer half takes the lower buffer and the other lane's data
climbs 32 um beside it. The band above the upper tier (20 um) and the
channel beside each pair of buffers (6.7 um) carry the lane words to the
deskew in the centre. The pairs keep their places at the strip's ends, and the
reorder buffer stays under the result pins.

Each arrangement was judged on the same netlist (commit 127aab0) by a
placement and a whole-design trial route (global and detailed):

.. list-table::
   :header-rows: 1

   * - arrangement
     - start utilization
     - global route overflow
     - trial route violations
     - core_clk WNS at placement
   * - first outline, 4.5:1, one tier of 16 slots (first layout's netlist)
     - 47.3%
     - 1,243
     - 0
     - +28.4 ps
   * - A: 62%, two tiers, slots of 19.1 um, centre 48.6 um
     - 62.0%
     - 395 (264 on M6)
     - 0
     - +42.3 ps
   * - B: as A with a centre of 64.8 um and slots of 17.1 um
     - 62.0%
     - 156
     - 0
     - +27.9 ps

In A the overflow lies between x = 120 and 200 um, around the reorder buffer,
where the lane words converge on the deskew and cross on M2, M4 and M6 (the
tightest gcells three tracks over). The detailed router cleared it without a
violation. B's wider centre eased that crossing but lengthened the lane words'
path to the context pair's readers, and the worst core_clk path, from
``pass_seq``'s expected-tag table into the FIFO head, lost 14 ps. We took A,
since overflow of that size routes clean and setup is the scarcer margin.

Taken through the clock trees, routing and fill on the same netlist (run
route_62a), A met every check of the sign-off command that ran on it
(structure, placement, macros, grid, routing, slack, electrical, IR drop and
clocks): setup +31.3 ps at SS, hold +9.7 ps at FF, IR drop 1.47%, core_clk
insertion 189 ps with 28.6 ps of skew. Hold repair inserted 4,666 buffers.

First outline
-------------

This part covers the first layout's stages from the floorplan to a placed and
repaired design, with a trial route. Each stage is a script in ``flow/`` with
its settings in ``flow/config.tcl``, and ``make place`` runs them in order.
A stage runs again only when the content of its scripts or of the stage before
it changes. The figures below come from ``build/synth/oloron_atcam.v``, the
first synthesis of the integrated RTL at TABLES = 2 (42,522 cells, 12,958 of
them registers).

Outline of the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows from the synthesized areas at 62% and 4.5:1, with the
column condition of the plan on top. The 256x128 macros may not be turned by
90 degrees, so each stands upright as an 84 um column with a 2 um halo above
and below, and the core must be at least 88 um high. The floorplan script
computes both heights, takes the larger, rounds it up to whole row pairs and
sets the width at 4.5 times the height.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area C
     - 6,478.7 um2
   * - macro area M
     - 10,065.4 um2
   * - core area at 62%, (C + M) / 0.62
     - 26,684 um2
   * - height from area, sqrt(A / 4.5)
     - 77.01 um
   * - height condition, 84 + 2 x 2
     - 88.00 um
   * - core, W x H
     - 396.09 x 88.02 um (163 rows)
   * - utilization at the start
     - 47.5%
   * - die, W x H
     - 400.41 x 92.34 um (2.16 um margin)
   * - lane slot pitch
     - 14.51 um

The column condition binds. The netlist is about half the planned 80,000
cells, so the core is 11 um taller than the area asks, and the utilization at
the start is 47.5% instead of 62%. The condition stops binding at a cell area
of 11,540 um2, that is 0.62 x 4.5 x 88^2 less the macro area.

When an outline is forced that is too low, the script stops. With a core
height of 80 um set for a trial:

.. code-block:: text

   core height 80.00 um given in the settings
   cells 6478.7 um2, macros 10065.4 um2, height from area 77.01 um, core 360.02 x 80.00 um, utilization 57.4%
   ERROR FLOORPLAN: core height 80.00 um is below the 84.0 um macro column plus halos (88.00 um)

It also stops when a lane slot is narrower than a lane buffer with its halos
(12.36 um), or when any macro with its halo leaves the core or meets another.

Macro placement
---------------

The strip runs west to east as the context pair, eight lane slots, the
centre, eight more lane slots and the descriptor pair. The pairs take 57.64 um
each (two columns, four halos and a 16.2 um channel), the centre 48.6 um, and
the lane slots share the rest. Macros are found by their cell and instance
names, and every origin sits on the site grid in x and on the M4 track grid in
y, so that the macro pins lie on tracks.

.. list-table::
   :header-rows: 1

   * - macros
     - origin x (um)
     - orientation
     - reason
   * - ``u_context_lo`` (outer), ``u_context_hi`` (inner)
     - 4.21, 41.04; both columns from 4.18 to 88.18 um
     - MY, pins east
     - the compare and hash_issue take the key straight from the context
       macros' outputs, so both face the lanes and the centre
   * - lane buffers RX 0 to 7
     - 61.83 to 163.40, at the west end of their slots, 2 um above the core's
       foot
     - MY, pins east
     - pins face the rest of the slot and the centre, where the lane's core
       half and the deskew lie
   * - ``u_rob.u_store``
     - 191.86, top at the core's top less the halo
     - R0, pins west
     - under the result pins, beside ``admit``
   * - lane buffers RX 8 to 15
     - 228.64 to 330.21, at the east end of their slots
     - R0, pins west
     - mirror image of the west half
   * - ``u_descriptor_lo`` (inner), ``u_descriptor_hi`` (outer)
     - 342.63, 379.51
     - R0, pins west
     - the descriptor feeds the key mask in hash_issue

Over a column only M6 runs east to west, because the macros block M1 to M4 and
M5 and M7 run north to south. What must cross a column therefore decides the
arrangement. The lanes send 16 words of 64 bits with their flags to the deskew
in the centre, while each macro exchanges about 270 bits with its readers. We
tried three arrangements on the netlists of the units as they came in, with a
whole-design trial route each time.

.. list-table::
   :header-rows: 1

   * - arrangement
     - netlist
     - global route overflow
     - trial route violations
     - core_clk WNS at placement
   * - pairs beside the centre, macros of a pair facing a shared channel
     - 41,263 cells
     - 14,883
     - 2,320
     - +33.7 ps
   * - pairs beside the centre, both macros facing the centre
     - 41,263 cells
     - 7,990
     - 0
     - +44.3 ps
   * - the same
     - 42,522 cells (this netlist)
     - 13,791
     - 1,778
     - +38.3 ps
   * - pairs at the ends, both macros facing the centre
     - 42,522 cells (this netlist)
     - 1,243
     - 0
     - +28.4 ps

With the pairs beside the centre, the inner column of the context pair carried
the words of RX 0 to 7 and the outer macro's buses on M6, and every violation
lay over it (1,317 of 1,778 on M6, all between x = 150 and 180 um). With the
pairs at the ends no lane word crosses a column, and only the outer macro's
buses and the ring and test ports cross the inner one. The lanes also sit
closer to the deskew, by the width of a pair. The cost is wire on the macro
read paths. The context macro's output into the compare's match registers has
+35.0 ps at placement (+45.2 ps beside the centre), and the descriptor's
outputs into hash_issue +58.4 ps.

Halos are 2 um on every side. The rows inside them are cut when the taps are
placed, so no cell can enter, and the check script confirms it on the placed
design. The rows beside the lane buffers are 2.2 um wide. They keep their taps
and hold a few cells. The channels between the macros of a pair stay free of
logic for now, and leave room for the hold buffers of the macro inputs.

Pins
----

Pins are placed one by one on their tracks, two tracks apart at least, with
lanes in the PHY's order. North and south pins are on M5, west pins on M4.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east (south to north on the west edge)
     - span
   * - south
     - each RX lane over its own slot: ``rx_rst_n[n]``, data bits 0 to 31,
       ``rx_clk[n]``, data bits 32 to 63, ``rx_ctrl[n]``; lanes RX 0 to 7,
       then TX, then RX 8 to 15, from 59.8 to 340.6 um
     - 14.51 um a lane
   * - south
     - TX over the centre: ``tx_data[63:0]``, ``tx_ctrl[0]``, ``tx_rst_n``,
       ``tx_clk``, ``tx_data[127:64]``, ``tx_ctrl[1]``
     - 48.6 um
   * - north
     - lookup pins, then ``core_rst_n`` and ``core_clk`` at the middle of the
       die, then result pins
     - 35.5 um west and 11.7 um east of the middle
   * - west
     - scan outputs and inputs, ``test_mode``, ``scan_en``, then the ring
     - the core's height

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width / spacing / pitch
   * - M1, M2
     - rails on the rows
     - 0.018 um at 0.54 um
   * - M5
     - straps, also over the macros to reach their M4 supply bars
     - 0.12 / 0.072 / 5.4 um
   * - M6
     - straps
     - 0.288 / 0.096 / 10.8 um
   * - M7
     - straps that are the block's supply pins
     - 0.544 / 0.32 / 10.8 um

M6 has twice the pitch of the stock grid. At 5.4 um, on an earlier netlist of
the units with the pairs beside the centre, the whole-design route left 1,909
violations over the inner context column. At 10.8 um the same netlist routed
clean. The M6 to M7 vias have a cut pitch of 0.34 by 0.08 um, for the V6
spacing rule.
``check_power_grid`` finds every shape of VDD and VSS connected. Static IR drop
was not computed.

Scan
----

Every rising-edge flop except the synchronizer stages is replaced by the SDFH
of the same drive and threshold after the floorplan (12,316 flops). The 642
stages of the two-flop synchronizers keep their plain flops and join no chain,
so no chain ends on a synchronizer's first stage. After global placement each
flop's domain is found by tracing its clock pin back through buffers and clock
gates to a port, and the chains are stitched in snake order across bands of
4.32 um.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - registers each
   * - 0 to 15
     - rx_clk of the same lane
     - 145
   * - 16
     - tx_clk
     - 164
   * - 17
     - ring_clk
     - 108
   * - 18 to 31
     - core_clk, 14 slices of the strip west to east
     - 694 or 695

``scan_en`` reaches the 12,316 SE pins and the clock gates' test enables
(12,360 pins) through a two-level tree of 385 and 13 buffers, 32 loads each
at most. Timing repair then resizes it like any other net.

Placement and timing
--------------------

Global placement is timing driven at a target density of 0.70. Scan stitching,
port buffers, detailed placement, design rule repair and setup repair follow,
with the SS and FF libraries loaded as the slow and fast corners (macros'
Liberty in both) and the SDC's 5% derates and uncertainties. Clocks are ideal
until the tree is built, so hold is reported here and repaired after it.
``scan_en`` is left free in the layout, so that shift paths are timed with the
functional ones.

.. list-table:: Worst and total negative slack, setup at SS and hold at FF
   :header-rows: 1

   * - clock
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - core_clk
     - +28.4 ps
     - 0
     - -1.8 ps
     - -3.8 ps
   * - rx_clk_0 to rx_clk_15
     - +462.2 ps at worst (rx_clk_6)
     - 0
     - -6.0 ps at worst
     - -125.2 ps at worst (rx_clk_5)
   * - tx_clk
     - +220.1 ps
     - 0
     - +17.5 ps
     - 0
   * - ring_clk
     - +3,979 ps
     - 0
     - +18.7 ps
     - 0

The worst core_clk paths lie inside ``pass_seq``, from the expected-tag
FIFO's head pointer back into itself (+28.4 ps). Next come
``u_rob.retire_count`` into the error counter (+31.6 ps) and ``res_ready``
into ``admit``'s count of lookups in flight (+32.8 ps). None of them is made
long by the floorplan. Every hold miss is a macro data input (``wd_in`` and
``wdata_in``, which need 50 ps of hold and 8 ps of uncertainty at FF) a few
picoseconds short, as the plan expects.

After placement the design holds 49,081 cells and 6,819 taps, 18,143 um2 of
cells, taps and macros, 52% of the core. Of the cells 7.5% are SLVT. Port
buffering added 1,607 buffers, and 1,299 more stand behind tie cells, mostly
for the constant write masks of the lane buffers.

Trial route
-----------

The trial routes the whole design, global and detailed, from the placed
database. Global routing ended with an overflow of 1,243 (981,850 of 4,419,781
resources used, 22%), and its tightest gcells reached 105%, over the lane
buffer of RX 8 near its pin edge. Detailed routing ended with no violation and
no unrouted net, and every net on a macro pin (4,362 of them) was routed to its
M4 pin. The wire came to 564 mm, 156 mm of it on M6. The run took 10 s on 6
threads.

Check script
------------

``scripts/check_floorplan.tcl`` (``make check_floorplan``) holds the placed
design and the settings to the floorplan and scan targets: the settings'
utilization and aspect, the outline against the areas and the column
condition, macro orientation and fit, halos, pin edges and layers, the lanes'
order with each clock inside its data pins, every chain traced from its scan
input to its scan output within one domain, the scan enable tree, and the
supply wires, pins and routing settings at or below M7. On the placed design it passes. On a copy in
which one context macro was turned R90, one lookup pin moved to the west edge,
one cell pushed into a halo and one chain cut, it failed with:

.. code-block:: text

   FAIL u_pass_seq.u_context_lo.u_macro is turned R90
   FAIL u_pass_seq.u_context_lo.u_macro with its halo leaves the core
   FAIL 1 cells in macro halos: {_044241_ at u_pass_seq.u_context_hi.u_macro}
   FAIL 2 pins misplaced: {lkp_key[7] on west} {lkp_key[7] away from the north centre}
   FAIL chain 26 does not reach scan_out[26] (679 registers)
   FAIL 16 registers outside the chains: {u_admit.dead$_DFF_P_} ...
   FLOORPLAN CHECK FAIL (6)

During development it also failed on a sound chain whose last link ran
through a ``CKINVDC`` inverter from timing repair. The tracing now follows
such inverters too.

Stage run times
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - time on 6 threads
   * - floorplan
     - 1 s
   * - pins
     - 1 s
   * - taps and power grid
     - 2 s
   * - scan swap
     - 1 s
   * - placement, stitching and repair
     - 19 s
   * - trial route
     - 10 s

Not run
-------

Clock tree synthesis, hold repair and the final route are later stages. Static
IR drop, DRC and LVS were not run on this layout, and no timing here rests on
extracted parasitics. The early sign-off run on the placed DEF passed its tap
rule on all 49,081 cells. The macro figures rest on typical-only Liberty and
are estimates.
