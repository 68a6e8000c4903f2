Project checks beside sign-off
==============================

Four checks of our own cover what the sign-off command does not measure. Each
is a short script in ``checks/`` with a make target in ``checks/checks.mk``,
prints one PASS or FAIL line per item and exits non-zero on a miss or when it
cannot run. ``make checks`` runs all four and fails if any failed. The checks
take the latest layout that the flow has written (final, route, cts, then
place) and the latest netlist. The results below are from ``build/final``,
the routed design with its SPEF.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what it checks
   * - ``check_scan``
     - ``scan_shift.sh``, ``tests/cases/scan_shift_tb.sv``
     - a pattern shifted through all 32 chains of the stitched netlist
   * - ``check_reset``
     - ``reset_unknown.sh``, ``tests/cases/reset_unknown_tb.sv``
     - no control output unknown after any of the 19 resets, in four states
   * - ``check_area``
     - ``area_share.tcl``
     - utilization at the first floorplan and at the latest stage, SLVT share
   * - ``check_clocks``
     - ``clock_gray.tcl``
     - insertion and skew per clock at SS, and every Gray pointer bus

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - figure
     - result
   * - scan shift, routed netlist
     - every chain shifts
     - 32 chains, 12,316 flops, 160 bits compared on each
     - pass
   * - unknown outputs after reset
     - none
     - every control output known in 3,750 core samples
     - pass
   * - utilization at the first floorplan
     - 62%
     - 47.3% (16,497 of 34,864 um2)
     - fail
   * - utilization, routed
     - reported only
     - 53.7% (18,728 um2)
     -
   * - SLVT share, routed
     - at most 25%
     - 6.3% (3,449 of 54,954 cells)
     - pass
   * - Gray bus spread
     - 200 ps
     - 154.7 ps, TX write pointer
     - pass
   * - Gray launch to first synchronizer flop
     - 600 ps
     - 212.6 ps, TX write pointer
     - pass
   * - clock insertion
     - 380 ps
     - 227.2 ps, ``core_clk``
     - pass
   * - clock skew
     - 60 ps
     - 62.5 ps, ``core_clk``
     - fail

The two misses stand in ``signoff/pending`` under ``utilization_start`` and
``clock_trees``.

Scan shift
~~~~~~~~~~

The testbench holds ``test_mode`` and ``scan_en`` high, drives every clock pin
from one 10 ns clock, and shifts a separate 32-bit LFSR stream into each chain
for 1,184 cycles. It does not take the chain lengths from the flow. For each
chain it finds the one length at which the last 160 outputs equal the input
delayed by that length and inverted once per flop, and it then requires the
lengths to add up to the number of scan flops in the netlist. The kit's cell
models are read from the platform at run time. They exist for the regular
threshold only, so the script's copy of the netlist names each LVT and SLVT
cell by its regular twin. A run takes about 2 s.

.. code-block:: text

   SCAN PASS: 32 chains, 12316 flops, 160 bits compared on each
   scan_shift: PASS, build/final/oloron_atcam.v, 12316 flops in chains of 1 x 108, 16 x 145, 1 x 164, 6 x 694, 8 x 695

Reset
~~~~~

The RTL starts from all X with every data input at a known idle value. All
19 resets are asserted together for eight ring cycles and released one by
one, and 1,500 core cycles follow. Then each reset is applied alone for eight
cycles of its clock, while the others run. From the end of the power-up reset
on, ``lkp_ready``, ``res_valid``, ``res_hit`` and ``res_error`` are sampled on
every core clock, ``tx_ctrl`` and the valid bits of both TX lanes
(``tx_data[63]`` and ``tx_data[127]``) on every TX clock, and
``ring_out_valid`` on every ring clock.

The first run, on the RTL before ``res_hit`` and ``res_error`` were
qualified with ``res_valid``, failed on ``res_hit``:

.. code-block:: text

   RESET at 82.716 ns: core outputs lkp_ready 0, res_valid 0, res_hit x, res_error 0
   RESET ring alone: unknown samples core 3750, tx 0, ring 0
   RESET FAIL: control outputs unknown after reset, in 3750 samples

``res_hit`` was bit ``WORD_HIT`` of the reorder buffer's ``out_word``, which
is loaded from the store macro's read data and has no reset, so it stayed
unknown until the first result. With both outputs qualified by ``res_valid``
the run passes, and every control output is known in all 3,750 core samples.

The design's own assertions fire in four states before the power-up reset has
acted, because ``disable iff (core_reset)`` does not disable them while
``core_reset`` is still unknown. The testbench therefore turns them off until
the power-up reset has been released. ``tx_lane`` writes its assertion as
``disable iff (tx_reset !== 1'b0)``, which avoids this.

Utilization and threshold share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell area counts every instance but fillers, macros included, over the core.
The SLVT share counts logic cells only, without macros, taps and decaps. The
start misses 62% because the column condition of the plan binds (see the
floorplan record). The cells take 6,432 um2 against the 10,400 um2 that the
plan expected, and the 84 um macro columns fix the core height. The check
holds the first floorplan to 62% within one point, as the statement of work
gives it, and the later stages are reported without a bar.

Clock trees and Gray buses
~~~~~~~~~~~~~~~~~~~~~~~~~~

One session at SS reads the latest database, the clock definitions and
derates of ``func``, and SPEF from the flow when the stage has one. A routed
stage without SPEF is extracted in the session, and a placed one is
estimated. The crossing exceptions are left out, so that each arrival at a
synchronizer keeps the latency of its launching clock.

Every synchronizer of more than one bit is a Gray bus, 34 in all (the write
and read pointers of 16 lanes and of the TX buffer). The script checks that
each is launched by a single ``*gray_q`` register. The spread runs from the
earliest early arrival to the latest late one over the bits, with launch
latency and derates. The launch delay is the late arrival less the launching
flop's clock latency. Clock insertion and skew are taken over the register and
macro clock pins of each clock, without derates. The limits are 380 ps of
insertion on every clock but ``ring_clk``, and 60 ps of skew on all 19.
The reports are written to ``runs/gray_buses.rpt`` and
``runs/clock_trees.rpt``.

.. list-table:: Worst Gray buses
   :header-rows: 1

   * - bus
     - parasitics
     - spread
     - launch
   * - TX write pointer
     - placement estimate, ideal clocks, ``build/place``
     - 112.1 ps
     - 189.5 ps
   * - TX write pointer
     - extracted from the trial route, ideal clocks, ``build/route_trial``
     - 112.8 ps
     - 189.2 ps
   * - TX write pointer
     - routed with trees, ``build/final`` and its SPEF
     - 154.7 ps
     - 212.6 ps
   * - TX read pointer
     - routed with trees
     - 118.5 ps
     - 173.5 ps
   * - RX 12 write pointer, the worst lane
     - routed with trees
     - 108.0 ps
     - 197.8 ps

Every Gray bus meets both bounds on the routed design. The spread of the TX
write pointer grows by about 40 ps once the clock trees are in.

.. list-table:: Clock trees on the routed design, SS without derates
   :header-rows: 1

   * - clock
     - sinks
     - insertion
     - skew
   * - ``core_clk``
     - 10,081
     - 164.8 to 227.2 ps
     - 62.5 ps
   * - ``core_clk``, register pins only
     - 10,060
     - 164.8 to 216.8 ps
     - 52.0 ps
   * - worst lane clock (``rx_clk_10``)
     - 164
     - 75.1 to 88.5 ps
     - 13.4 ps
   * - ``tx_clk``
     - 176
     - 80.5 to 89.8 ps
     - 9.3 ps
   * - ``ring_clk``
     - 114
     - 85.9 to 92.4 ps
     - 6.5 ps

The core tree misses its skew by 2.5 ps. The latest sinks are the clock pins
of the two context macros (225.3 and 227.2 ps), and the rest of the macros'
read clocks lie between 184 and 222 ps. Without the macro pins the skew is
52.0 ps, so the tree builder needs to reach the macros earlier, or the
register tree later, by about 3 ps. The lane and TX trees stay under the
plan's 100 ps.

To try the tree branch of the script before the flow had a tree, we built
one on a scratch copy of the placed design with the tree builder's defaults.
The script read 334.3 ps of insertion and 54.2 ps of skew on ``core_clk``
there. That tree is not the project's and served only to run the branch.

Seen to fail
------------

Each check was run once on a bad input in the scratch folder. No project file
was changed for this.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - scan shift
     - the placed netlist with ``SI`` of ``u_pass_seq.fifo_entry[43][6]`` left
       open
     - ``chain 20: the pattern does not come out (160 of 160 samples unknown)``,
       FAIL
   * - scan shift
     - the same flop's ``SI`` moved to the chain net one flop earlier, so that
       the chain skips a flop
     - chain 20 measures 693, ``chains hold 12315 flops, the netlist has
       12316``, FAIL
   * - reset
     - the RTL before ``res_hit`` was qualified
     - ``res_hit`` unknown, FAIL
   * - reset
     - a copy with ``res_hit`` gated by ``out_valid``
     - PASS, 3,750 core samples known
   * - reset
     - that copy with the reset of ``out_valid`` removed in ``rob.sv``
     - ``res_hit`` and ``res_error`` unknown in 3,750 samples, FAIL
   * - reset
     - that copy with the reset of ``pending_q`` removed in ``ring_node.sv``
     - outputs stay known, but 2,006 assertion failures in
       ``profile_table.sv``, FAIL
   * - reset
     - a copy of the current RTL with the reset of ``out_valid`` removed in
       ``rob.sv``
     - ``res_valid``, ``res_hit`` and ``res_error`` unknown in 3,740 samples,
       FAIL
   * - utilization
     - the first floorplan as it stands
     - 47.5% against 62% (47.3% after the next synthesis), FAIL
   * - SLVT share
     - a copy of the placed database with the 21,299 regular cells of the
       west half swapped to SLVT
     - 50.9%, FAIL
   * - Gray buses
     - a copy of the placed database with ``u_tx_buffer.write_gray_q[0]``
       moved to the west end of the core
     - spread 627.8 ps and launch 705.3 ps on the TX write pointer, FAIL
   * - clock trees
     - the placed database, which has no tree
     - FAIL

The ``pending_q`` case shows a limit of the output check. A register whose
next value comes from reset state only, or whose unknown value is masked
before it reaches a port, leaves every output known. The fault was still
caught, through the assertions that the unknown request reached.

Not run
-------

- The bad inputs were made from the placed netlist and database, not from
  the routed ones.
- Extraction inside the check's session was run on the trial route only.
  The routed design was read with the flow's own SPEF.
- Insertion and skew at FF, and with the derates. The check holds the
  specification's figures at SS, nominal, and the derated figures are left to
  the timing of sign-off.
- The lane and TX trees are held to the specification's 380 ps, not to the
  plan's 100 ps. All of them are under 100 ps on the routed design.
