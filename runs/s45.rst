Derivative S45: runs
====================

S45 is release 1.2's function with each 256x128 store built from two 256x64
macros, laid out anew by the release flow with ``flow/s45_settings.tcl``
(plan in the S45 plan). This record gives the runs that decided its outline,
its floorplan and its sign-off. Figures are from the working tree at the
commits named, and the release runs repeat them in a clean clone (release
record, S45 1.0).

Synthesis and outline
---------------------

The derivative's synthesis (run synth_s45, commit da6a5a1 for the sources)
gave 42,114 cells, 1,070 fewer than release 1.2's 43,184, with the same
13,030 registers. It differs from release 1.2 only in the store wrapper and
the ID constant, which the source comparison (``make s45_same_function``)
holds to. The floorplan stage took the outline from that netlist:

.. code-block:: text

   cells 6487.8 um2, macros 10065.4 um2, core 345.71 x 77.22 um, utilization 62.0%, aspect 4.48

.. list-table::
   :header-rows: 1

   * - figure
     - plan (release 1.2's synthesis)
     - S45's own synthesis
   * - cell area C
     - 6,557.4 um2
     - 6,487.8 um2
   * - height, sqrt(A / 4.5) to the nearest row pair
     - 77.19 to 77.22 um
     - 77.03 to 77.22 um (143 pairs)
   * - width, A / H down to the site grid
     - 347.17 um
     - 345.71 um
   * - aspect and start utilization
     - 4.496:1, 62.0%
     - 4.477:1, 62.01%
   * - die
     - 351.49 x 81.54 um = 28,660 um2
     - 350.03 x 81.54 um = 28,541 um2 (goal 28,850 um2)
   * - lane slot width
     - 15.50 um
     - 15.31 um

The nearest row pair to 77.03 um is 77.22 um (143 pairs). 142 pairs would
give 4.541:1, further from 4.5. The ring stays at 2.16 um. The floorplan check
(``make s45_check_floorplan``) passes every item:

.. code-block:: text

   ok   core 345.71 x 77.22 um from the areas at the target aspect
   ok   die 350.03 x 81.54 um = 28541 um2 within the goal of 28850 um2
   ok   start utilization 62.01% against 62%
   ok   aspect 4.477 against 4.45 to 4.55
   ok   25 macros, each R0, R180, MX or MY, on the site and track grids, inside the core, halos clear of each other
   ok   12388 registers in 32 chains, every other register a synchronizer stage
   FLOORPLAN CHECK PASS

Its first run failed all eight MY macros and the lane buffers as off the
grid, because it read the origin that the database gives a mirrored instance
(its east edge). It now reads the lower left corner of the box, which is the
placed location in every orientation, and release 1.1's layout passes it too.
The die area item was seen to fail once, on S45's layout with a scratch
limits file whose goal was 28,000 um2:

.. code-block:: text

   FAIL die 350.03 x 81.54 um = 28541 um2, above the goal of 28000 um2

Floorplan trials
----------------

Three arrangements were taken through placement, the clock trees and global
routing on the same netlist. T0 is the reviewed plan. T1 is the plan as first
written, with the reorder buffer at the north edge of the centre (design
review, row D4). T2 puts the store pairs at the strip's ends as in release
1.2. T1 and T2 were run from a scratch copy of the flow with the change of a
line or two, which was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - start utilization
     - core_clk setup at placement
     - global route overflow
     - wire length
     - core_clk setup at global route
   * - T0, stores along the middle, reorder buffer on the south edge
     - 62.0%
     - +32.2 ps
     - 420 tracks on 415 edges, 1.6% of the die over 100%
     - 754,123 um
     - +12.4 ps
   * - T1, reorder buffer at the north edge of the centre
     - 62.0%
     - +36.7 ps
     - 1,405 tracks on 1,233 edges, 1.8% over 100%
     - 797,235 um
     - -100.2 ps
   * - T2, stores at the ends
     - 62.0%
     - +40.5 ps
     - 25,172 tracks on 15,907 edges, 11.0% over 100%
     - 885,573 um
     - -103.7 ps

T1's worst path runs from a deskew word register to the deskew's read
register across the reorder buffer (``u_deskew.word_q[756]`` to
``u_deskew.read_q``), and its tightest gcell lies beside the buffer
(x = 182 um). T2's worst path is the context read into table 0's first mix
(``u_pass_seq.u_context_lo.u_low/rd_out[30]`` to
``u_hash_issue.g_table[0].u_pipe.first_mixed[30]``), the path the plan
expected to lose at the ends, and its overflow lies over the context pairs.
We took T0. Its detailed route had no violation, so no separate trial route
was run. T1 and T2 were not taken to a detailed route, since both missed setup
by about 100 ps at global route.

Layout and sign-off
-------------------

``make s45_gds`` took T0 to GDS in 117 s of flow stages after a 26 s
synthesis. The flow's last report gave core_clk setup +21.3 ps and hold
+4.9 ps. The whole sign-off in the working tree (run signoff_s45_wt,
``signoff run signoff/oloron_atcam_s45.toml -j 12 --record``) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 253 s
   PASS  ir           2 of 2 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1425 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_cycles_per_bucket=2.752 bench_min_buffer_margin=29 synth_cells=42114 die_area_um2=28541 core_area_um2=26696 cell_area_um2=8203.7 wire_length_um=6.2831e+05 power_mw=233.69 period_ns=0.6779 setup_slack_ns=0.027417 hold_slack_ns=0.003902 timed_endpoints=54762 exceptions=18 excepted_endpoints=2228 max_delays_ns=0.6
   SIGNOFF PASS oloron_atcam_s45: 29 passed; not applicable: frozen, antenna, levels, faults, record

- Setup: +27.4 ps at SS in func, ``lkp_valid`` into
  ``u_rob.outstanding[8]``. The store reads are no longer the worst paths.
- Hold: +3.9 ps at FF in func, ``lkp_key[91]`` into ``u_admit.key[91]``,
  and +4.8 ps at SS in both modes on an RX input.
- IR drop: 1.49% (10.4 mV) on VDD at lane buffer 13 and 1.47% on VSS at lane
  buffer 14, on the unchanged grid, so the M5 grid over the macros was not
  tightened (design review, row D5).
- Mutants: 26 of 30 and 19 of 20 in control logic. The survivors are
  mutants 1, 16, 25 and 28, and 102 in control logic, the same as in
  releases 1.1 and 1.2 (mutants record).
- Coverage: 99.4% of lines.

Own checks (``make s45_checks``, run checks_s45_wt): scan shift through all
32 chains, every control output known after each of the 19 resets, start
utilization 62.0%, final 69.1%, SLVT 6.1% (3,099 of 50,944 cells), 34 Gray
buses with a worst spread of 110.4 ps and launch of 175.2 ps, and core_clk
insertion 203.1 ps with 36.6 ps of skew. The lane trees reach 110.5 ps with
42.7 ps of skew at most.

The acceptance skew runs on the routed netlist (``make s45_bench_gate``, run
skew_gate_s45_wt) passed at +200 and -200 ppm with 510 results each, no
result lost or reordered and a minimum margin of 29 blocks. The skew runs on
the RTL are part of the sign-off command's bench check.

Store proof
-----------

``make s45_store_proof`` (run store_proof_s45) builds the two-macro store
with its 256x64 models as registers (89,635 cells, 32,896 registers) and the
256x128 store's reference, and the equivalence checker finds them equal in
about 30 s, with registers free and the reference in whatever power-up state
serves. A copy with the read halves swapped is found different (its verdicts
are in ``tools/store_equiv_67.txt``).

The first probe swapped the halves on both the write and the read side. That
changes no function, and the checker rightly found the copy equal, so the
probe now swaps only the read side. An open-tool proof written first (every
memory bit matched by name and proved one clock deep) refuted that first
probe only because its name matching broke, and it was dropped once the
checker served. The reference reads the models' X handling as written, and
the check is two-state, so what a model does on an unknown enable, write or
address is not compared.

A weakness remains. In a trial run a second fault, one half's address bit 0
tied low so that pairs of words alias, left the checker undecided at a 300 s
budget (exit 2), where an open-tool miter over the full state mapping refuted
it in 3 s. The committed probe is the read-side swap, which the checker
refutes, and an undecided result fails both the proof and the probe.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff_66)
     - S45 (signoff_s45_wt)
   * - die, core
     - 28,402 um2, 316.39 x 84.24 um (3.76:1)
     - 28,541 um2, 345.71 x 77.22 um (4.48:1)
   * - start and final utilization
     - 62.0%, 69.4%
     - 62.0%, 69.1%
   * - synthesized cells
     - 43,163
     - 42,114
   * - wire length
     - 617,197 um
     - 628,309 um
   * - power, sign-off estimate at the workload
     - 208.7 mW
     - 233.7 mW
   * - IR drop, VDD and VSS
     - 1.59% and 1.73%
     - 1.49% and 1.47%
   * - setup at SS, worst path
     - +21.1 ps, a descriptor read into table 0's first mix
     - +27.4 ps, ``lkp_valid`` into the reorder buffer's count
   * - hold at FF, worst path
     - +6.4 ps, ring write data into the descriptor macro
     - +3.9 ps, ``lkp_key[91]`` into its admission register
   * - core_clk insertion and skew
     - 220.7 ps, 45.3 ps
     - 203.1 ps, 36.6 ps
   * - lane trees, worst skew
     - 45.4 ps
     - 42.7 ps
   * - hold cells at global route, by class
     - 474 (core_clk 279, scan 53, 256x128 inputs 57, 256x64 6, lane buffers 30,
       RX inputs 41, ring 8), release 1.1's layout
     - 96 (core_clk 26, scan 18, 256x64 inputs 26, lane buffers 15, RX inputs 11)
   * - SLVT share
     - 10.8%
     - 6.1%
   * - flow run time, 8 threads
     - about 140 s to GDS for release 1.1, and about 140 s more for the ECO
     - 117 s to GDS

The power estimate grows by 25 mW. The sign-off command adds each macro's
Liberty power to the specification's figures, and S45 has five more macros;
we did not split the 25 mW further. The drop is lower than release 1.2's
although the macro power is 8 mW higher, against the review's scaling (row
D5). Its worst points lie at the lane buffers of the east end, not at the
stores. Hold is the one figure that is tighter, on a lookup key port net;
we did not trace why, and it keeps 3.9 ps.

Not run
-------

- No hash spread run on S45: its reference model is release 1.2's, and the
  source comparison shows its hash sources unchanged.
- The ECO probes and reruns of release 1.1 (``eco_recheck``, ``eco_probe``)
  were not repeated on S45, whose timing ECO stage is the release's.
