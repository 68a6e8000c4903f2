Clock trees, routing and the first sign-off
===========================================

This record covers the stages behind placement: the clock trees, global and
detailed routing, fill and the GDS, and the first whole sign-off run on the
result. The stages are ``flow/cts.tcl``, ``flow/global_route.tcl``,
``flow/route.tcl`` and ``flow/final.tcl``, with their settings in
``flow/config.tcl``, and ``flow/gds.py`` streams the final DEF out with the
cells' layouts. ``make gds`` runs the whole flow from the synthesized netlist
in under three minutes on 8 threads, each routing stage in 15 to 30 s. All
runs here are at TABLES = 2 from the same netlist (42,145 cells after
synthesis).

Flow
----

- The clock trees are built with SLVT buffers (BUFx4 to BUFx16f), clusters of
  up to 40 sinks within 40 um, and a skew bound of 30 ps. Each macro clock pin
  first gets a BUFx12f of its own beside it, so that the tree builder balances
  the macro like a gated branch of the register tree.
- After the tree the constraints are read again with ``::clock_tree_built``
  set, so that the port budgets count from the mean clock arrival. Setup and
  hold are then repaired at the slow and fast corners with a hold margin of
  10 ps.
- Global routing runs on M2 to M7 with a 25% capacity adjustment, and the
  repairs are repeated on its parasitics with the routes kept up to date.
- The router works on M2 to M7 and reaches the cell pins on M1. The run stops
  on any router violation or unrouted net. The kit has no antenna rules, and
  ``check_antennas`` finds nothing.
- Fill cells of all three thresholds fill every row. The GDS takes each cell's
  layout from the kit, and the SRAM macros stay empty cells, since the kit has
  only their abstracts.

First sign-off
--------------

The first layout was signed off in full (``build/signoff/full``). The
verdict was

.. code-block:: text

   SIGNOFF FAIL oloron_atcam (not signed off): 21 passed; failed: bench, coverage, structure, ir, drc, sdc, record; open: mutants

Timing passed at every corner and in both modes, with 35.5 ps of setup slack
at SS and 7.0 ps of hold slack at FF, and so did routing, LVS, electrical
limits, clocks, crossings and equivalence. Our own clock tree script failed
on the core tree. The layout failures were these:

.. code-block:: text

   FAIL  structure  fail drivers: 32 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], ...
   FAIL  ir         fail drop/VDD: 5.3051 % (at most 2), 37.1 mV at u_rx_lane[5].u_lane.u_buffer.u_macro (138.586, 18.096)
                    fail drop/VSS: 5.2511 % (at most 2), 36.8 mV at u_rx_lane[14].u_lane.u_buffer.u_macro (319.864, 18.096)
   FAIL  drc        fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (145.24, 71.14), (222.13, 69.25); stock blocks have none
   clock_trees: FAIL, worst insertion 227.2 ps (limit 380), worst skew 62.5 ps (limit 60)

Causes and fixes
----------------

**Core clock skew.** The macro clock pins were first taken off their nets
before the tree and hung on a buffer driven from the branch nearest each pin
after it. The buffers of the western lane buffers all landed on one branch
net, which grew to 17 loads and 65 fF, and once routed that half reached its
registers 30 to 40 ps after the east half (register arrivals of 175 to
227 ps). A buffer put in front of each macro clock pin before the tree lets
the builder balance the macros with the rest, and the routed core skew fell
to 32.8 ps on the second layout, with the macros still the latest sinks.

**Drivers on the scan outputs.** Synthesis ties each scan output low through
a BUFx2 behind one tie cell. Scan stitching moves the port to the last flop of
its chain and left the buffer driving a net that still bears the port's name,
which the netlist that sign-off writes from the layout reads as a second
driver of the port. The clock tree stage now removes buffers and ties that
drive nothing (36 cells: the 32 buffers and their ties) before it builds the
trees. The stitching step is the better place for this.

**V0.M1.AUX.3.** Both markers lie where the router had drawn M1 wires 3 nm
beside a cell's V0. The router had M1 as its lowest layer. With M2 as the
lowest routing layer, as in stock blocks, it draws M1 only to reach pins.

**Static IR drop.** The drop sat at the lane buffers. Their supply pins are M4
bars across the macro, and the core grid crossed each one with a single M5
strap of 0.12 um, one cut to each bar, and M7 pins 10.8 um apart. Sign-off
counts 6.3 mW from the macro's own Liberty view plus the 2 mW that the
limits add, about 12 mA at 0.7 V, where the specification's budget assumed
2 mW. Each macro now gets its own M5 straps (0.216 um wide, 1.44 um pitch)
tied to every bar and to the M6 straps, and the M7 pins stand 5.4 um apart.
A check of the grid alone with the macros' power (``analyze_power_grid``
from the M7 pins) gave these figures, which run higher than sign-off's:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
   * - as before
     - 7.5%
   * - macro M5 straps
     - 3.1%
   * - macro M5 straps and M7 at 5.4 um
     - 1.9%

Results
-------

The second layout carries all four fixes. It was signed off with
``--only structure,timing,layout,decks`` (``build/signoff/layout3``), and
every check that ran passed:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  ir           2 of 2 items passed        (VDD 1.49%, VSS 1.45%)
   PASS  drc          3 of 3 items passed        (39,657 markers in 14 rules that stock blocks break too)
   PASS  slack        36 of 36 items passed
   PASS  clocks       118 of 118 items passed
   SIGNOFF PARTIAL oloron_atcam (not signed off): 17 passed; not applicable: antenna; not run: lock, design, bench, ...

The stages of the second layout, as the flow reports them (setup at SS and
hold at FF, with the constraints' derates; placement, tree and global route
on estimated wires, route and fill on extracted ones):

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS
     - TNS
     - worst hold
     - overflow
     - router violations
     - area (cells and macros)
   * - placement (ideal clocks)
     - +31.5 ps
     - 0
     - -6.2 ps (not repaired)
     -
     -
     - 18,073 um2
   * - clock trees
     - +5.4 ps
     - 0
     - +7.7 ps
     -
     -
     - 18,534 um2
   * - global route
     - +17.3 ps
     - 0
     - +9.9 ps
     - 0
     -
     - 18,622 um2
   * - detailed route and fill
     - +19.3 ps
     - 0
     - +4.7 ps
     -
     - 0
     - 18,622 um2
   * - sign-off
     - +21.7 ps
     - 0
     - +5.8 ps
     -
     - 0
     - 18,423 um2

Every other clock has more slack: the lanes +442 to +568 ps, tx_clk +132 ps
and ring_clk +4.2 ns at SS. Global routing ends with no overflow, and 204
gcell edges are above the 75% that the adjustment leaves, all with free
tracks. The tree and the repairs added about 4,800 hold buffers, most at the
tree stage against the 10 ps margin, and the utilization went from 52% at
placement to 59.7% as sign-off counts it (cells, taps and macros over the
core).

The routed trees at SS, without derates, from our own clock script:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - earliest
     - insertion
     - skew
   * - core_clk
     - 10,081 and 21 macro pins
     - 165.4 ps
     - 198.2 ps
     - 32.8 ps
   * - rx_clk 0 to 15
     - 164 each
     - 65.1 to 87.8 ps
     - 76.1 to 95.2 ps
     - 7.4 to 15.1 ps
   * - tx_clk
     - 176
     - 84.9 ps
     - 92.3 ps
     - 7.4 ps
   * - ring_clk
     - 114
     - 91.1 ps
     - 96.9 ps
     - 5.9 ps

The lane trees stay under the plan's 100 ps, but lane 7 has only 5 ps to
spare. The Gray buses reach their first synchronizer flop within 211.5 ps,
with at most 165.5 ps of spread.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - core_clk skew (own script)
     - 62.5 ps
     - 32.8 ps
   * - static IR drop, VDD and VSS
     - 5.31%, 5.25%
     - 1.49%, 1.45%
   * - DRC markers beyond stock
     - 2
     - 0
   * - nets with two drivers
     - 32
     - 0
   * - setup slack at SS
     - +35.5 ps
     - +21.7 ps
   * - hold slack at FF
     - +7.0 ps
     - +5.8 ps
   * - placed cells
     - 54,954
     - 53,479

What was not checked
--------------------

- Only the first layout went through a whole sign-off. The second was run
  without the function and logic groups (lock, design, bench, coverage,
  mutants, gate simulation, equivalence, crossings and the RTL check), which
  the layout does not change. On the first run the bench failed its reset_rx
  and reset_tx runs on an assertion in ``pass_seq.sv`` at line 603, the
  coverage build stopped in ``tb/lookup_source.sv``, and the record had no
  row in ``runs/signoff.csv``. None of these is in the layout.
- The sdc check failed on the first run on the TX outputs in shift, which
  were timed from tx_clk at the pin, 85 ps ahead of the mean register arrival
  once the tree was in. The constraints were changed to time them from the
  mean arrival before the second run, where the check passed.
- The DRC deck ran on 82 of the die's 410 windows of 10 um, as sign-off draws
  them.
- IR drop and power rest on the macros' typical Liberty views and the added
  macro power, so they are estimates.
