S45 1.1 run record
==================

S45 1.1 is S45 1.0's RTL and floorplan laid out again with balanced scan
chains, lockup latches, spare cells and a larger hold margin (S45 plan, S45
1.1). It is built by ``make s451_final`` in ``build/s451`` from
``flow/s451_settings.tcl`` over the release flow. Its own synthesis gave the
same 42,114 cells as S45 1.0's, and the floorplan, macro places and pins are
S45 1.0's: core 345.71 x 77.22 um, start utilization 62.01%, die 28,541 um2.

.. image:: ../doc/floorplan_s451.png
   :alt: placed S45 1.1 with its units, macros and spare cells in colour

The picture (``make s451_floorplan_picture``) is the placement: macros
hatched, registers coloured by unit, gates that synthesis named only by number
grey, spare cells red and lockup latches white. The 16 lane clusters stand in
the strips beside the lane buffers, 12 run along the band, and five stand in
the store channels and the centre channel.

Before the change: S45 1.0 rebuilt
----------------------------------

``make s45_final`` with this commit's flow scripts rebuilt S45 1.0's final DEF
with the SHA-256 of its release, 7508553f, and releases 1.1 and 1.2 rebuilt to
db28ab9e and 5fe93191. ``signoff run signoff/oloron_atcam_s45.toml --only
slack`` on that rebuild (run slack_s45_rebuilt) read hold +3.9 ps at FF, as
released. The path:

.. code-block:: text

   clock core_clk at the mean register arrival     112.4  input external delay (ref u_rx_lane[9] head register)
   lkp_key[91] (in)                                113.1
   input5557/Y (BUFx2)                             128.4
   hold11402/Y (HB2xp67)                           152.4  data arrival
   u_admit.u_key_gate.u_icg/GCLK, 24-sink leaf     133.9  clock at u_admit.key[91]
   + 8.0 uncertainty + 6.6 hold                    148.5  required
                                                     3.9  slack (MET)

The key register sits behind the admission key's clock gate, 21.5 ps after
the mean arrival that the port budget counts from, and its path kept the one
delay cell that the repair after the tree gave it against placement
estimates. The routed repair (``flow/eco.tcl``) then did nothing, because it
ran only when some slack was negative, so its 5 ps margin never applied to a
layout whose hold was already positive. That is the cause of the +3.9 ps.

Hold trials
-----------

Each trial is a full layout from the same netlist, judged by ``signoff run
signoff/oloron_atcam_s451.toml --only slack``.

.. list-table::
   :header-rows: 1

   * - run
     - tree repair, routed repair target, runs when hold below
     - routed repair
     - sign-off hold, worst path
     - setup at SS
   * - slack_s451_t1
     - 15 ps, 11 ps, 0 ps
     - none (no negative slack)
     - +4.5 ps at SS, ``rx_ctrl[3]`` into lane 3's capture register
     - +16.4 ps
   * - slack_s451_t2
     - 15 ps, 11 ps, 11 ps
     - FF 6.9 to 10.0 ps (83 cells changed), SS 9.4 to 11.9 ps
     - +4.7 ps at SS, ``rx_data[125]`` into lane 1's capture register
     - +16.4 ps
   * - slack_s451_t3
     - 15 ps, 15 ps, 15 ps
     - FF 6.9 to 14.7 ps (171 cells changed, 31 new), SS 14.8 to 15.2 ps
     - +13.3 ps at FF (a lane buffer's write data), +14.9 ps at SS
     - +16.4 ps

In t2 the flow read 11.9 ps on the RX input where sign-off read 4.7 ps. The
sign-off's extraction gives the delay cell's output net 4.67 fF against the
flow's 5.29 fF, so the data arrives 4.6 ps sooner, and the capture clock 1.9 ps
later. t3 keeps a 15 ps target for that 7.2 ps and took the committed layout.

Hold margin's cost: the repair after the tree placed 1,982 delay cells against
S45 1.0's 1,256 (core_clk registers 354 against 201, scan shift 197 against
69, 256x64 inputs 204 against 164, lane buffer inputs 843 against 533, RX
inputs 372 against 274), and the routed repair 31 more. The final cell area
rose from 18,446 to 18,579 um2 with the spares and latches, and the final
utilization from 69.1% to 69.6%.

Setup at SS reads +16.4 ps against S45 1.0's +27.4 ps, on a configuration
counter's increment (``u_config.counter_q[5]``). The 11 ps were traced after
the release (Traces after the release).

Shift constraints
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - functional crossings in shift
     - result
   * - early_s451_a
     - false path into every scan flop's D pin and every synchronizer's first
       stage
     - the constraint check failed: no bound on the paths into 36 pairs'
       synchronizer stages and one flag register (``crossings/shift``)
   * - sdc_s451_b
     - 600 ps bound with hold cut through the D pins of each crossing's unit
     - the shift timer had not finished after 25 minutes, stopped
   * - sdc_s451_c
     - the same from every other clock into every D pin of each clock
     - the shift timer had not finished after 25 minutes, stopped
   * - sdc_s451_d
     - the same into the D pins of the registers that a crossing reaches
     - slack, constrained, exceptions and sdc pass (2,318 s)

``sdc_s451_d`` is committed in ``constraints/scan_lockup.sdc``. The register
list came from the timer: on the routed layout, every path between two
different clocks ends on a synchronizer's first stage, the TX lane's data
register, the ring node's captured request or response, a lane's control flag
register, or the SI pin after a lockup latch.

Chains
------

``make s451_check_floorplan`` on the placed layout:

.. code-block:: text

   ok   12388 registers in 32 chains, every other register a synchronizer stage or a spare
   ok   longest chain 388 registers, so 388 shift cycles a pattern; 18 lockup latches
   ok   scan_en reaches 12432 SE pins, largest fanout 32

It was seen to fail on a copy with ``scan_lockup_3`` taken out and its nets
joined: ``FAIL chain 3 passes from rx_clk[3] to core_clk at
u_rx_lane\[0\].u_lane.head_data_q\[35\]$_DFF_P_ without a lockup latch``.

.. list-table::
   :header-rows: 1

   * - figure
     - S45 1.0
     - S45 1.1
   * - chains, flops each
     - 16 of 145, 164, 108, 14 of 699 or 700
     - 28 of 387, 4 of 388
   * - shift cycles a pattern
     - 700
     - 388
   * - lockup latches
     - none
     - 18, one on each chain 0 to 17

The scan shift simulation (``make s451_scan`` on the placed netlist in CI,
and ``check_scan`` of ``make s451_checks`` on the routed one) flushes every
chain with the lane, TX and ring clock pins 1 ns late and then 1 ns early
against ``core_clk``. Both passes find all 32 lengths and the 12,388 flops.
The probe copy without ``scan_lockup_0`` fails at -1000 ps, with the lanes
early, as it must:

.. code-block:: text

   SCAN chain 0: 387 flops, skew 1000 ps
   SCAN chain 0: the pattern does not come out at skew -1000 ps (0 of 160 samples unknown)
   SCAN FAIL: 1 faults

In the sign-off's shift timing (sdc_s451_d) the worst setup path is a lockup
point, ``scan_lockup_2`` into the first core register of chain 2, at +3.80 ns
at SS with the 1 ns skew. No lockup path is among the worst hold paths there;
a timer session on the routed layout with the same constraints read +3.97 ns of
hold at FF on ``scan_lockup_0``'s path.

``make s451_scan_enable`` times ``scan_en`` into every SE pin without case
analysis: it may change from 0.91 to 8.32 ns after the test clock's edge at the
``core_clk`` pin, a window of 7.41 ns, with the clock pins up to 1 ns apart;
it reaches the SE pins 357 to 692 ps after the port. With 5 ns of skew in a
scratch copy of the shift constraints the window closes (-0.59 ns) and the
check fails.

Spare cells
-----------

``make s451_spares`` on the final layout:

.. code-block:: text

   spare_cells: PASS, 33 clusters, 594 cells, 69.3 um2, on build/s451/final/oloron_atcam.odb
     kind                     count   largest um  at                   over
     INVx2                       66         22.5  (114.2, 79.0)        all rows
     XOR2x1                      66         22.6  (259.5, 2.3)         all rows
     AO22x1                      66         22.5  (265.2, 79.0)        all rows
     SDFHx1 on core_clk          17         24.1  (301.9, 44.4)        band rows
     SDFHx1 on a lane clock      16         31.5  (347.9, 79.0)        lane region rows
   spare_reach: PASS, largest distance 31.5 um (SDFHx1 on a lane clock), limit 40 um, over 12125 sample points
   spare_room: 33 windows of 10 um on the cluster centroids, M2 median 8.4% used, M3 median 19.0% used

Every gate kind lies within 22.5 to 23.3 um of every row point. The 69.3 um2
are 1.07% of the synthesized cell area. Near the clusters, signal wires use
3.8 to 28.9% of the M2 track length (median 8.4%) and 4.5 to 49.6% of M3
(median 19.0%), so a fix has at least 1,480 um of free M2 and 1,392 um of free
M3 in each 10 um window. The check failed on S45 1.0's layout (no spares) and
on a copy of S45 1.1's without cluster 31's two XOR gates (53.7 um from the
bottom of a descriptor channel).

Power by group
--------------

From the sign-off's power check on the workload at TT (runs eco1_power_wt,
s45_power_wt, s451_power_wt, each ``--only power`` on the rebuilt layout), in
mW:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2
     - S45 1.0
     - S45 1.1
   * - macros
     - 181.60
     - 206.42
     - 206.42
   * - clock network
     - 9.54
     - 9.59
     - 9.80
   * - registers
     - 14.25
     - 14.30
     - 14.37
   * - combinational logic
     - 3.30
     - 3.38
     - 3.37
   * - total
     - 208.68
     - 233.69
     - 233.97
   * - internal
     - 136.89
     - 152.72
     - 153.02
   * - switching
     - 8.99
     - 9.68
     - 9.66
   * - leakage
     - 2.80
     - 3.29
     - 3.29

The internal, switching and leakage rows leave out the statement of work's
macro figures (60 mW in release 1.2, 68 mW in S45), which the command adds to
the macros' own Liberty power. S45's rise of 25.0 mW over release 1.2 is the
macros':

- The statement of work's figures: eight 256x64 at 4 mW in place of four
  256x128 at 6 mW, 8 mW.
- The macros' own Liberty power, 16.4 mW. Both fakeram views charge
  1.345 pJ at each clock edge whatever their size, 3.97 mW at 1.475 GHz, and
  0.129 mW of leakage, so the four 256x128 drew 16.52 mW and the eight 256x64
  draw 32.95 mW.
- The lane buffers' input switching, 0.4 mW.

The clock network, registers and logic move by under 0.1 mW each. S45 1.1
adds 0.28 mW to S45 1.0, 0.21 mW of it in the clock network, which now clocks
33 spare flops and 18 latches. Power is not a target here, and nothing was
tuned for it.

Sign-off
--------

The clean-clone ``make signoff`` of commit d562160 (run signoff_68,
``runs/signoff_68.txt``) rebuilt all four designs and gave SIGNOFF PASS for
each. For S45 1.1, 28 passed, with the lock N/A in the clone:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed, 2503 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_bucket=2.752 bench_min_buffer_margin=29 synth_cells=42114 die_area_um2=28541 core_area_um2=26696 cell_area_um2=8336.9 wire_length_um=6.291e+05 power_mw=233.97 period_ns=0.6779 setup_slack_ns=0.016442 hold_slack_ns=0.013289 timed_endpoints=54798 exceptions=22 excepted_endpoints=2264 max_delays_ns=0.6
   SIGNOFF PASS oloron_atcam_s451: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

- Setup +16.4 ps at SS, hold +13.3 ps at FF and +14.9 ps at SS, the same in
  both modes; the goal on ``hold_slack_ns`` (at least 6 ps) passed.
- IR drop 1.69% on VDD, at a core_clk buffer in the middle of the band, and
  1.47% on VSS, against S45 1.0's 1.49% and 1.47%. The grid was not
  changed; the rise of 0.2 points was traced after the release (Traces
  after the release).
- Coverage 99.4% of lines, mutants 26 of 30 (19 of 20 in control logic), the
  same survivors as S45 1.0. Gate-level simulation 24 of 24, DRC and LVS
  clean.
- The own checks and the skew runs on the routed netlist (510 results each,
  margin 29) passed, and the clone's final DEF (c94a03e4), netlist and views
  equal the working tree's. Releases 1.1, 1.2 and S45 1.0 rebuilt to their
  released DEFs.

Against S45 1.0 and release 1.2
-------------------------------

Release 1.2 and S45 1.0 figures are from signoff_67 (S45 1.0's record), S45
1.1's from signoff_68.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - S45 1.0
     - S45 1.1
   * - scan chains, shift cycles a pattern
     - 16 of 145, 164, 108, 14 of 699 or 700; 700
     - the same; 700
     - 28 of 387, 4 of 388; 388
   * - lockup latches
     - none
     - none
     - 18
   * - spare cells
     - none
     - none
     - 33 clusters, 594 cells, 69.3 um2, largest distance 31.5 um
   * - hold, worst at any corner and mode
     - +6.4 ps, ring write data into the descriptor macro
     - +3.9 ps, ``lkp_key[91]`` into its admission register
     - +13.3 ps at FF, lane 3's write data into its buffer
   * - setup at SS, worst path
     - +21.1 ps, a descriptor read into table 0's first mix
     - +27.4 ps, ``lkp_valid`` into the reorder buffer's count
     - +16.4 ps, a configuration counter's increment
   * - power at the workload
     - 208.7 mW
     - 233.7 mW
     - 234.0 mW
   * - die, core
     - 28,402 um2, 316.39 x 84.24 um (3.76:1)
     - 28,541 um2, 345.71 x 77.22 um (4.48:1)
     - the same as S45 1.0
   * - start and final utilization
     - 62.0%, 69.4%
     - 62.0%, 69.1%
     - 62.0%, 69.6%
   * - synthesized cells
     - 43,163
     - 42,114
     - 42,114
   * - wire length
     - 617,197 um
     - 628,309 um
     - 629,099 um
   * - IR drop, VDD and VSS
     - 1.59% and 1.73%
     - 1.49% and 1.47%
     - 1.69% and 1.47%
   * - core_clk insertion and skew
     - 220.7 ps, 45.3 ps
     - 203.1 ps, 36.6 ps
     - 214.9 ps, 34.9 ps
   * - lane trees, worst skew
     - 45.4 ps
     - 42.7 ps
     - 47.8 ps
   * - Gray buses, spread and launch
     - 136.1 ps, 207.3 ps
     - 110.4 ps, 175.2 ps
     - 139.1 ps, 195.3 ps
   * - delay cells after the tree
     - not counted this way
     - 1,256
     - 1,982
   * - SLVT share
     - 10.8%
     - 6.1%
     - 5.9%
   * - flow run time to GDS, 8 threads
     - about 140 s, and about 140 s more for the ECO
     - 117 s
     - 140 s

The core_clk tree grew by 11.8 ps of insertion with 17 spare flops and the
delay cells, and the Gray buses' spread by 29 ps, within their 200 ps. The
lane trees took one spare flop and, in lanes with a lockup point, one latch
each.

Traces after the release
------------------------

Two figures of S45 1.1 fell against S45 1.0 and were left untraced at its
release. Both were traced afterwards on the layouts of run signoff_68, with
sign-off's own timing and drop scripts rerun in a scratch folder (runs
trace_setup_69 and trace_ir_69). S45 1.1 stays as released.

**Setup at SS, +27.4 to +16.4 ps.** On the worst path,
``u_config.counter_q[5][1]`` into ``counter_q[5][24]``, the same 13 cells
stand in the same places with the same sizes in both layouts, 15.4 and 15.1
um of path. Only threshold voltages differ. The setup repair after global
routing, which runs with a margin of 0 and trades slack for area, swapped
6,886 cells to another Vt in S45 1.1 against 2,991 in S45 1.0. On this path
it made the launch flop RVT (+27.1 ps) and four OR gates LVT (+28.5 ps, less
10.8 ps for two swaps the other way). The clock costs 6.4 ps: the tree is
11.8 ps deeper and the two registers no longer share a leaf buffer. Wires
add 0.2 ps, and no delay cell, spare or lockup latch is on or beside the path.

.. list-table:: The counter path at SS (ps)
   :header-rows: 1

   * - figure
     - S45 1.0
     - S45 1.1
   * - launch clock, capture clock
     - 194.5, 163.0
     - 206.0, 173.1
   * - launch flop clock to QN
     - 90.7 (LVT)
     - 117.9 (RVT)
   * - data path, CLK to D
     - 549.2
     - 599.2
   * - slack
     - +74.5
     - +16.4

The squeeze is spread over the block: S45 1.1 has 47 endpoints under 30 ps
at SS against 2 in S45 1.0, and the second worst (``u_tx_buffer`` Gray
pointer) is 0.03 ps above the counter. S45 1.0's worst path, ``lkp_valid``
into ``u_rob.outstanding[8]``, reads +24.3 ps in S45 1.1, because the port
budget's reference clock moved 14.8 ps later with the deeper tree. Why the
repair swapped twice as many cells was not separated: the two runs start
from different tree and hold repairs (1,945 against 1,212 delay cells at
the tree). A setup margin of 15 to 20 ps on that repair would be the fix to
try in a new layout.

**VDD drop, 1.49 to 1.69%.** The grid is identical in both layouts. The
worst point is the root buffer of the deskew word gate's tree,
``clkbuf_0__014636_`` (BUFx16f, 22.2 uW), which placement moved from a
macro channel into the band, onto the VDD rail at y = 46.17 um. That rail is
the first row above the central 256x64 macros, and the core M5 straps over
them start at 46.232 um, so they miss it by 53 nm and it gets no via stack
there. Between x = 60.5 and 289.5 um it is fed only where the nine
full-height straps cross it, at spans of up to 48.6 um, where every other
VDD rail is fed at least every 10.8 um. The buffer sits 21.4 um from the
nearest feed. Rerunning sign-off's VDD analysis with the buffer's power
removed, or with the same power one row up, gives 1.49% again, at the lane
13 buffer macro as in S45 1.0. The rail was already the second worst place
in S45 1.0 (9.59 mV). The fix for a new layout is M5 straps that reach that
rail, or no clock buffer in that row. VSS stays at 1.47% because its straps
reach the matching VSS rail.
