Hand-off views
==============

Chip integration receives ``oloron_atcam`` as a hard block: its layout, an
abstract to place and route around it, timing views to time the chip against
it, the netlist with its parasitics for flat timing, and the constraints of
both modes. ``make handoff`` builds them all into ``build/handoff/`` from the
routed database of the final stage (``build/final``) and then reads each one
back in a session of its own. The views are rebuilt whenever the final stage,
the constraints or the hand-off scripts change. Nothing under ``build/`` is
committed.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content and how it is made
   * - ``oloron_atcam.gds``
     - The layout, copied from the final stage. The SRAM macros are empty
       cells in it, because the kit has only abstracts for them.
   * - ``oloron_atcam.lef``
     - Abstract of the routed block: its outline, the 1,628 signal pins on M4
       and M5, the VDD and VSS straps on M7 as supply pins, and an
       obstruction over the whole block on every layer from M1 to M7 that it
       uses. It is written by ``write_abstract_lef -bloat_occupied_layers``.
   * - ``oloron_atcam_slow.lib``, ``oloron_atcam_fast.lib``,
       ``oloron_atcam_typical.lib``
     - One Liberty cell for the block at SS (0.63 V, 100 C), FF and TT, with
       the port checks, clock-to-output arcs, clock tree delays, minimum
       period and pin loads. Each is written by ``write_timing_model`` from
       the routed database with the extracted parasitics and the functional
       constraints, in a session that loads only that corner's libraries.
   * - ``oloron_atcam.v``
     - Logical netlist of the routed block, without fillers and taps, for
       timing and simulation.
   * - ``oloron_atcam.pg.v``
     - Physical netlist with every cell and the VDD and VSS connections, for
       LVS against the layout.
   * - ``oloron_atcam.spef``
     - The parasitics extracted in the final stage, copied. The kit has one
       set of extraction rules, so the same file serves every corner.
   * - ``oloron_atcam.func.sdc``, ``oloron_atcam.shift.sdc``
     - The constraints of each mode, read from ``constraints/func.sdc`` and
       ``constraints/shift.sdc`` on the routed database and written out flat
       with ``write_sdc``.

The files under ``build/handoff/work`` are the logs of each session, the
port list and the intermediate constraint files. They are not part of the
hand-off.

Constraints
-----------

The source constraints time the ports against the mean clock arrival at the
block's registers, which only the routed design can give. Written out flat,
each such port delay becomes a plain value against a named register clock
pin (``-reference_pin``), so the files need nothing from outside the
repository and apply to this netlist only. The written reasons for every
exception stay in the source files in ``constraints/``.

The writer names the slow corner's library in each ``set_driving_cell``.
That name is removed, so that the files also read in a session with only the
fast or typical libraries loaded.

Timing views
------------

Each view is written in a session with its own corner alone. With the slow
and fast corners loaded together, the fast view took the slow corner's
minimum period for every clock. For ``core_clk`` it gave 658.6 ps, where
the fast corner alone gives 500.6 ps.

The views are written from the flat functional constraints without their
``set_driving_cell`` lines. A timing model can count an input's driving
cell into every arc from it, the clock ports' included, and the chip's own
drivers take that place at the top. With the present version of the router
the views came out the same with and without the drivers, but the rule is
kept so that a later version cannot add the driver twice.

Checks
------

``make handoff`` ends with these checks. Each runs in a fresh session, and
the target fails if any of them fails or prints a warning. The only
warnings allowed are those of the physical netlist's session, for its fillers
and taps, which have no Liberty view, and for its supply nets, which have no
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - view
     - check
     - last result
   * - logical netlist, SPEF, func SDC
     - The netlist reads and links against the slow libraries, the SPEF and
       the func constraints read without error, and slack is reported.
     - 53,500 instances and 1,628 ports linked. Worst setup slack 19.3 ps on
       ``core_clk``, equal to the final stage's report.
   * - physical netlist, shift SDC
     - The same with the physical netlist and the shift constraints.
     - 466,155 instances and 1,630 ports (with VDD and VSS) linked. No
       negative setup slack.
   * - abstract
     - The LEF reads with the technology LEF alone. Its signal pins equal the
       netlist's ports by name and direction, and each has a shape.
     - 1,628 pins against 1,628 ports, supplies VDD and VSS.
   * - each timing view
     - The Liberty file reads. Every port is in it with its direction. Every
       input with a port delay has setup and hold arcs from that delay's
       clock, and every output has a clock-to-output arc from it. Each reset
       port has setup and hold arcs from some clock. The scan enable and test
       mode inputs, held by case analysis in func, need none.
     - All three views pass. Each reset port's arcs come from its own
       domain's clock.

The SPEF leaves 136 drivers without parasitics. All of them are outputs
that drive nothing: 78 unused read data bits of the SRAM macros and 58 carry
outputs of full adders.

Limits
------

- The SRAM macros have only a typical Liberty view, which is loaded at every
  corner. An arc whose path passes through a macro is therefore an estimate
  in the slow and fast views.
- The timing views leave out path exceptions that end on a pin (``-to``).
  These are the bound and the hold cut on each reset port's path to the
  first stage of its synchronizer, so the reset arcs are tighter than the
  constraints ask.
- The timing views are made in func only. Shift timing at the top needs the
  netlist, the SPEF and ``oloron_atcam.shift.sdc``.
- The setup and hold arcs and the minimum periods include the block's own
  on-chip variation derates (5%, and 10% on the macros). The clock-to-output
  arcs came out the same without them. A top that derates cells should leave
  this cell's checks out.
- The flat constraints name register clock pins of this netlist, so they
  must be written again whenever the layout changes.
