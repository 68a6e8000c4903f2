Closure at 62% starting utilization
===================================

The layout of commit b14b47b is the first one on the outline at 62%: a core of 316.87 x 84.24 um
from the upright 84 um macro columns and the synthesized areas, the lane buffers in two tiers, and a
die of 28,445 um2 against the goal of 28,600 um2. The flow runs from synthesis to GDS in under two
minutes at eight threads (``make gds``). The sign-off figures below come from the whole sign-off
run on that layout (run signoff_62, ``runs/signoff.csv``), the flow figures from the stage reports
of the same build, and the own checks from ``make checks`` on it.

We took the design through every stage on the new outline and read the violations class by class.
Each class is listed with its worst place, its cause and what was done.

Setup per clock
---------------

.. list-table::
   :header-rows: 1

   * - clock group
     - worst slack
     - worst path
   * - core_clk, sign-off SS
     - +39.5 ps
     - ``u_config.credit_limit_q[0]`` to ``u_config.rdata_q[14]``
   * - core_clk, flow after ECO
     - +21.2 ps
     - ``lkp_valid`` to ``u_rob.error_count[8]`` (270 ps input budget)
   * - rx_clk_0 to 15
     - +459.9 to +534.6 ps
     - ``rx_data`` pins to ``block_data_q`` and the write-pointer Gray encoders
   * - tx_clk
     - +167.5 ps
     - ``u_tx_buffer.read_gray_q[2]`` to ``u_tx_lane.data_q[110]``
   * - ring_clk
     - +3955 ps
     - ``ring_in_valid`` to ``u_ring_node.out_frame_q[21]``

No setup path fails at any corner in either mode. The flow reads 18 ps less than sign-off on
core_clk because it times the ports against a reference register chosen with both corners loaded
(see hold below). The worst core_clk paths are register reads in the configuration block and the
lookup port budget, which are short logic over long wires to the result pins.

Hold
----

The first routed run on the new outline (commit d96f29c, run routed_62) missed hold by 0.2 ps at FF
in both modes on one endpoint, ``lkp_tag[9]`` to ``u_admit.tag[9]``, while the flow's own report gave
+7.6 ps on the same path. The cause is the port budget's reference: the constraints time the lookup
ports against the register nearest the mean clock arrival, and that register is chosen from the
corners that the session has loaded. With slow and fast loaded, the flow took a register whose fast
arrival is about 7 ps later than the one that sign-off picks with the fast corner alone, so the flow
repaired the input ports against a budget 7 ps too kind.

The fix is in the ECO stage, which now runs twice on the routed database, once with the fast corner
alone and once with the slow corner alone, so that each session resolves the port references as
sign-off does. The fast pass repaired 73 endpoints (hold -2.6 ps to +9.1 ps in its own timing), the
slow pass 8 slew, capacitance and fan-out violators with 19 cells. Sign-off then reads +3.5 ps at FF
on the same path, +11.9 ps at TT and +19.9 ps at SS.

Hold cells by endpoint class, counted by the flow's stage reports (cells named ``hold``):

.. list-table::
   :header-rows: 1

   * - class
     - after the tree
     - global route
     - ECO fast
     - ECO slow
   * - RX inputs, timed from the pin
     - 370
     - 1,098
     - 3
     - 17
   * - register file write data (fakeregfile_64x64)
     - 1,032
     - 28
     - 0
     - 0
   * - SRAM inputs (256x128 and 256x64)
     - 247
     - 67
     - 1
     - 0
   * - core_clk registers and scan shift
     - 225
     - 449
     - 69
     - 2
   * - others (ring, RX scan shift)
     - 6
     - 12
     - 0
     - 0
   * - total
     - 1,880
     - 1,654
     - 73
     - 19

The final design holds 3,664 cells named ``hold`` (the stage counts above give 3,626 of them) against
4,666 on the same outline before the kit's delay cells were freed for hold repair (run route_62a,
commit 3e8f8fc), 22% fewer. The delay cells are barred from every other repair, so that setup
repair cannot take them. The delay of each cell was not measured here.

The largest class is now the RX inputs. The lane data is timed from the rx_clk pin with a minimum
input delay of 60 ps, while the capture registers are clocked 66 to 119 ps after the pin at SS, so
every capture register needs delay on its data. The fix at the cause is a short clock branch for the
capture registers (one buffer from the pin), which would cut this class to nearly nothing. It was
not made in this round and stays open. The register file write data is the second class, because
the macro's pins need hold margin at every corner and sit on one edge.

The hold margin of the flow is 10 ps at the tree and at global route, and 2 ps in the ECO stage. The
10 ps is there for the change from estimated to extracted parasitics after detailed routing: the
worst core_clk hold endpoint came out of routing at +7.6 ps in the flow's own timing, 2.4 ps under
the target. The spread over the other repaired paths was not measured.

Slew, capacitance and fan-out
-----------------------------

Eight slew, capacitance and fan-out violators were left after detailed routing at the slow corner.
The slow ECO pass repaired them with 19 cells. Which nets they were was not recorded. Sign-off's electrical check passes 13 of 13 items.

Congestion and router DRC
-------------------------

Global routing reported an overflow of 338 after its incremental pass around the repaired nets and
then rerouted those nets. The final overflow was not read from its log. Detailed routing ended with 0
violations. The trial route of the
arrangement (run place_62a) had 395 overflow, 264 of it on M6 over the lane tiers, which the final
arrangement's 48.6 um centre kept low. Sign-off's routing, DRC and LVS checks pass.

IR drop
-------

Static drop is 1.49% on VDD (10.4 mV at a macro clock buffer at 91.9, 30.0 um) and 1.45% on VSS,
against 2%, with the grid fed over its 59 M7 pin shapes.

Clock skew and insertion
------------------------

On routed parasitics at SS without derates (``runs/clock_trees.rpt``), core_clk has 10,148 sinks,
208.8 ps insertion and 37.3 ps skew against 380 and 60 ps. The lane trees insert 76 to 102 ps with
6 to 12 ps of skew. Sign-off's port skew for core_clk is 16.6 ps at SS against 33.9 ps. The Gray
buses (``runs/gray_buses.rpt``) spread 155.8 ps at most and launch within 247.5 ps, against 200 and
600 ps.

Sign-off runs
-------------

The first whole sign-off on layout b14b47b (commit b14b47b, run signoff_62_first) failed the bench,
coverage, mutants and gatesim checks on one run, priority_ties, while every layout check passed. The
bench's drain sampled the lookup port at the clock edge, where a directed key could have left the
source's queue before ``lkp_valid`` rose. The simulator of ``make bench`` ordered the two the other
way, so the run passed there. The drain now samples after the source's drive delay (commit d72f520).
The second run (signoff_62) then passed the bench and failed only the mutants check, at 25 of 30.

The layout with room in the TX path
-----------------------------------

The RTL of commit e904cb6 holds new lookups while the hash stages and the TX buffer hold more than six
passes (review row F6). Synthesis gave 42,074 cells, and the outline, sized from the synthesized
areas at 62%, came out at 320.71 x 88.56 um (28,402 um2), a core of 316.39 x 84.24 um. The layout
was built in the working tree (run route_63) and again from a clean clone in the release run
(signoff_63), with the same SHA-256 for every hand-off view.

.. list-table::
   :header-rows: 1

   * - class
     - figure
     - worst place
   * - setup, sign-off SS
     - +31.2 ps
     - ``u_gearbox.head_tag_q[14]`` to ``u_pass_seq.fifo_head[12]``
   * - setup, flow after ECO, core_clk
     - +25.8 ps
     - the same path
   * - setup, lanes, TX and ring (flow)
     - +470.6 ps or more, +237.9 ps, +3730.5 ps
     - ``rx_data`` pins to ``block_data_q``, TX buffer Gray pointer to ``u_tx_lane.data_q``
   * - hold, sign-off FF
     - +9.8 ps
     - ``u_rx_lane[8]`` write-pointer synchronizer, first to second stage
   * - hold, sign-off SS and TT
     - +21.2 ps, +17.0 ps
     - ``rx_data[724]`` to its capture register, ``u_pass_seq.response_late`` to a scan input
   * - hold cells
     - 3,693
     - RX inputs 1,621, register file write data 1,079 (table below)
   * - slew, capacitance, fan-out
     - 0 violators in both ECO passes
     - sign-off electrical 13 of 13
   * - router DRC, DRC, LVS
     - 0 violations, clean, clean
     -
   * - IR drop
     - 1.47% VDD, 1.45% VSS
     - lane buffer macros ``u_rx_lane[15]`` (VDD) and ``u_rx_lane[7]`` (VSS)
   * - clock trees at SS, no derates
     - core_clk 207.2 ps, 43.2 ps skew
     - lane trees 69.4 to 111.4 ps, skew 12.9 ps at most
   * - Gray buses
     - 130.7 ps spread, 198.0 ps launch
     - ``runs/gray_buses.rpt``

Both ECO passes found nothing to repair on this layout and printed ``eco: no change``, so the hold
and electrical repair of the earlier stages was enough. The stage reports of route_63
(``reports/hold_cells.txt`` of the tree and global-route stages) sort the hold cells by endpoint
class:

.. list-table::
   :header-rows: 1

   * - class
     - after the tree
     - global route
   * - RX inputs, timed from the pin
     - 434
     - 1,187
   * - register file write data (fakeregfile_64x64)
     - 1,041
     - 38
   * - SRAM inputs (256x128 and 256x64)
     - 340
     - 89
   * - core_clk registers and scan shift
     - 232
     - 294
   * - others (ring registers, RX scan shift)
     - 7
     - 6
   * - total
     - 2,054
     - 1,614

The two stages give 3,668 of the 3,693 cells named ``hold``; the other 25 were not traced to a
stage. The RX inputs remain the largest class, for the reason given above, and the short clock
branch that would remove them was not built on this layout. Flow figures come from ``build/final/reports`` of route_63,
sign-off figures from ``runs/signoff_63.txt`` and ``runs/signoff.csv``.

RX capture branches and hold repair without padding
---------------------------------------------------

The RX inputs were the largest class of hold cells on route_63 (1,621 of 3,693). The lane data is
timed from the rx_clk pin with 60 ps of minimum input delay, and the balanced lane trees clocked the
capture registers 62 to 120 ps after the pin at SS. In the upper tier the registers run in a column
from the pins up to the lane buffer, and the tree's root stood up to 48 um from the pin.

The tree stage now takes the 65 capture registers of each lane and the lane buffer's write clock off
the lane clock before the tree is built. After it, a buffer at the clock pin drives four group buffers,
each at the centre of about 16 capture registers, and the write clock hangs on the pin buffer. The
branch has two levels against the tree's three or four, so it clocks the capture registers about 40 ps
ahead of the rest of the lane, inside the specification's 60 ps skew. The write clock sits a little
ahead of the capture registers, because the macro asks 50 ps of hold on its write data.

Reading the global-route stage of the first branch layouts showed a second cause. The router's hold
repair also pads ends that already meet the hold margin: on route_64c it found 617 failing ends and
inserted 1,971 hold buffers, and raised every RX input to 20 ps of slack or more where the 10 ps
margin asked for less. The router's own option that keeps nothing in hand at passing ends is now
passed in every hold repair (``tools/README.rst``). Hold cells in the tree and global-route stages,
by class:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - RX inputs
     - lane buffer write data
     - SRAM inputs
     - core_clk
     - other
     - total
     - worst lane skew
   * - route_63
     - balanced lane trees, padding repair
     - 1,621
     - 1,079
     - 429
     - 526
     - 13
     - 3,668
     - 12.9 ps
   * - route_64a
     - one branch buffer at the pin, capture registers only
     - 770
     - 1,849
     - 426
     - 499
     - 12
     - 3,556
     - not read
   * - route_64b
     - four group buffers on the pin, write clock in a group
     - 479
     - 1,267
     - 431
     - 1,450
     - 52
     - 3,679
     - 68.9 ps, 7 lanes over 60
   * - route_64c
     - pin buffer and four group buffers
     - 670
     - 1,276
     - 463
     - 1,420
     - 24
     - 3,853
     - 45.8 ps
   * - route_64d
     - balanced lane trees, no padding
     - 457
     - 826
     - 270
     - 280
     - 7
     - 1,840
     - 43.7 ps
   * - route_64e
     - branch, write clock with its own buffer, no padding
     - 99
     - 1,047
     - 272
     - 682
     - 16
     - 2,116
     - 42.8 ps
   * - route_64
     - branch, write clock on the pin buffer, no padding
     - 204
     - 629
     - 218
     - 611
     - 28
     - 1,690
     - 45.0 ps

On route_64a the pin's wire carried the tree's root and the branch, which slowed both. On route_64b
the group buffers loaded the pin (25.8 fF, 43 ps), the trees grew to 128 ps, and the lane skew passed
60 ps. The pin buffer of route_64c cured that. With its own buffer at the macro (route_64e) the write
clock came 15 ps after the capture registers at FF, and every write-data bit needed a cell. On the pin
buffer it comes ahead of them, and the write-data class fell to 629. The core_clk class moves between
280 and 682 from run to run with the setup repair's changes to the core tree, mostly on the deskew's
word registers behind their clock gate (365 cells on route_64e); we did not fix that.

The final design of route_64 holds 1,716 cells named ``hold``, against 3,693 on route_63. Of the drop,
about 1,830 come from ending the padding (route_64d against route_63) and the rest from the branch,
which takes the RX class from 457 to 204 on the unpadded repair. The lane buffer write data is now the
largest class; its cause is the macro's 50 ps hold time on a typical-only view with a 10% derate.

Two ECO settings followed from sign-off's reading of this layout. Hold cells that now end just above
the margin left sign-off hold at +0.15 ps at FF on ``lkp_tag[10]`` with the ECO's 2 ps target, so the
ECO aims at 5 ps; the flow read those paths up to 4.6 ps above sign-off. A port buffer that the hold
repair had turned into a delay cell drove a long wire at 326.8 ps of slew at SS against 320 ps, where
the flow read 301 ps, so the ECO aims slews at 280 ps. Trial runs route_64a to route_64e were built in
the working tree before commit 639037b, from one placement, at seven threads. route_64 is that commit
with the ECO settings of 6e79e72.

What was not done
-----------------

- The core_clk hold class changes by a few hundred cells between runs with the setup repair's
  changes to the gated core branches. It was not tied down.
- The aspect ratio stays at 3.76:1 against 4.5:1 (``signoff/pending``).
- In this build both ECO passes had work to do. ``make eco_recheck`` (``tests/cases/eco_recheck.tcl``)
  runs the slow pass again on the database that it wrote, and printed ``eco: no change (58722 cells,
  digest c91c3772...)`` in 17 s.
- ``make eco_probe`` (``tests/cases/eco_edit.tcl``) takes the delay cell out of the worst hold path
  at FF that holds one, and runs the same check on that database at the fast corner. It found hold
  at -0.3 ps, repaired it to +9.1 ps with 4 cells, and the unchanged-design check failed, as it
  must. CI runs it after ``eco_recheck``. On the layout of route_63 one delay cell left hold at
  +2.9 ps, and the rerun failed only on the unwired net, so the probe now takes out the buffers of
  the worst delay-cell paths, thirty at most, and passes only when the rerun repairs the design. It
  took out 31 buffers, the rerun read -4.3 ps, repaired it to +9.6 ps (58,349 to 58,382 cells), and
  the unchanged-design check failed.
