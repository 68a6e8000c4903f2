S45 1.2 run record
==================

S45 1.2 is S45 1.1 with one functional change made as a metal-only ECO on
its routed database: RESPONSE_TIMEOUT stores 512 for any write below 512,
and the ID register reads part code 0x44. The plan is the S45 1.2 ECO note,
reviewed in rows W1 to W13 of the design review. ``make s452_eco`` builds
it in ``build/s452`` from S45 1.1's final database, which the stage first
rebuilds and checks against S45 1.1's release: GDS 48b68af8 and final DEF
c94a03e4, as released and as run signoff_68 recorded.

.. image:: ../doc/eco_s452.png
   :alt: the ECO's wires over S45 1.1's layout near u_config

The picture (``make s452_picture``) shows a 46 x 18 um window around
``u_config`` and the ring node's capture register: S45 1.1's wiring in grey,
wires that the ECO added in red, wires that it removed in blue, and the
twelve spares that it used framed in yellow (cluster 22 on the left, cluster
23 on the right).

The change
----------

``eco/s452.patch`` changes three lines of the config unit over S45's sources:
the ID value becomes ``0x0A7C_4400 | TABLES``, and a write of RESPONSE_TIMEOUT
stores 512 when bits 15 to 9 of the write data are all 0. The reference model
and the bench follow. The part code 0x44 differs from 0x45 in one bit, and
clearing that bit takes one spare inverter held at 1, where 0x47 would have
added an AND gate to a read path with 41.1 ps of setup slack.

``make s452_points`` compares the patched synthesis with S45 1.1's routed
netlist, both cut at registers, clock gates and macros: 11 of the 1,284
compare points of ``u_config`` differ, the D inputs of
``response_timeout_q[9:0]`` and ``rdata_q[8]`` (run points_69).

Spares used
-----------

.. list-table:: Spares of S45 1.2 (``build/s452/eco/spares_used.txt``, run eco_69b)
   :header-rows: 1

   * - gate
     - spare
     - farthest connection
     - um
   * - ``any_10_11``
     - ``spare_22_NAND2x1_0``
     - ``capture_wdata_q[10]`` QN
     - 6.2
   * - ``any_12_13``
     - ``spare_22_NAND2x1_1``
     - ``capture_wdata_q[12]`` QN
     - 5.6
   * - ``zero_10_13``
     - ``spare_22_NOR2x1_0``
     - ``any_12_13``
     - 0.7
   * - ``zero_14_15``
     - ``spare_22_AO22x1_0``
     - ``capture_wdata_q[15]`` QN
     - 5.8
   * - ``any_10_15``
     - ``spare_22_OAI21x1_0``
     - ``zero_10_13``
     - 1.2
   * - ``zero_10_15``
     - ``spare_22_AO22x1_1``
     - ``zero_10_13``
     - 0.8
   * - ``any_9_15``
     - ``spare_22_AOI21x1_0``
     - its loads in cluster 23
     - 31.1
   * - ``next_bit_9``
     - ``spare_22_AOI21x1_1``
     - ``_048724_`` B1 (bit 9)
     - 22.9
   * - ``one``
     - ``spare_22_INVx2_0``
     - ``_047408_`` E (ID bit 8)
     - 13.1
   * - ``write_low``
     - ``spare_23_AO22x1_0``
     - ``_048703_`` (enable)
     - 15.9
   * - ``write_low_nr_n``
     - ``spare_23_NAND2x1_0``
     - ``_048705_`` (enable)
     - 8.7
   * - ``write_low_nr``
     - ``spare_23_INVx2_0``
     - ``_048714_`` B2 (bit 4)
     - 6.4

Distances are between cell centres. Cluster 22 stands 5.0 um from the write
data's source and 21.7 um from ``response_timeout_q``, cluster 23 34.9 and
8.5 um. Every spare is within the kit's reach of 40 um of each pin it drives
or reads. Eleven register-side inputs moved: the enables of bits 0 to 8, bit
9's data input and the ID bit's AND5 input.

Wires and masks
---------------

The 25 nets that gained or lost a pin lose their wires and are routed again
up to M5 in a scratch session in which every other net is held as special
wiring with its shapes unchanged. Their new wires are spliced into the
patched layout, and ``scripts/wire_by_layer.py`` compares them with S45
1.1's (run eco_69b).

.. list-table:: Wire of the 25 touched nets (um)
   :header-rows: 1

   * - layer
     - S45 1.1
     - S45 1.2
     - added
   * - M2
     - 41.0
     - 87.2
     - 46.2
   * - M3
     - 60.7
     - 83.2
     - 22.5
   * - M4
     - 36.0
     - 107.8
     - 71.8
   * - M5
     - 2.2
     - 3.2
     - 1.0
   * - total
     - 139.8
     - 281.3
     - 141.5

Vias: 14 more V1 (141), 101 more V2 (229), 65 more V3 (91) and 14 more V4
(18). No wire was added on M1, whose new V1 landings lie inside the cells'
pins.

``make masks`` compares S45 1.2's GDS with S45 1.1's, layer by layer, with
an XOR of the flat top cell in the layout viewer's Python module
(``runs/s452/masks.csv``, run masks_69b). Every layer below M1 shows no
difference, and so do M1 and everything above M5. Eight masks change:

.. list-table:: Layers that differ
   :header-rows: 1

   * - layer
     - XOR area, um2
     - XOR shapes
   * - M2
     - 1.348
     - 152
   * - V1
     - 0.025
     - 78
   * - V2
     - 0.079
     - 245
   * - M3
     - 1.530
     - 160
   * - V3
     - 0.044
     - 103
   * - M4
     - 2.244
     - 61
   * - V4
     - 0.013
     - 22
   * - M5
     - 0.140
     - 11

The comparison passes S45 1.1 against itself with no mask changed, and fails
on a copy with one INVx1 moved by one site (0.054 um): twelve masks change
there, M1 and eleven below it from the wells to V0 (``make masks_probe``). It also fails S45 1.1 against S45 1.0,
a different layout, on 22 masks.

Timing
------

The stage's own timing (flow extraction, the sign-off uncertainty) gave the
changed paths' worst slack at SS and FF before and after the ECO:

.. list-table:: Changed paths (ps)
   :header-rows: 1

   * - path
     - S45 1.1
     - S45 1.2
   * - setup at SS into ``response_timeout_q[9:0]``
     - +161.8 (enable from ``hit_timeout_q``)
     - +99.8 (write data ``capture_wdata_q[12]``, through five spares)
   * - setup at SS into ``rdata_q[8]``
     - +41.1
     - the ID term is a constant now
   * - hold at FF into the changed inputs
     - +45.8
     - +66.0 (``capture_wdata_q[9]`` into bit 9)

The slowest stage is ``any_9_15``, an AOI21x1 driving 31 um to cluster 23:
76.5 ps with a 158 ps slew at SS, within the kit's limits (sign-off's
electrical check). No timing repair was needed, so none was made.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - what
     - result
   * - eco_69a
     - First ECO: 11 spares, data bits 14 and 15 taken from their inverters'
       outputs, the router free up to M7.
     - Routed clean, but the touched nets reached M6 and M7 (the inverters'
       old wires ran there). Sources changed to the capture register's QN
       and the router held to M5.
   * - eco_69a2
     - The same with QN sources and M5 at most.
     - 24 nets, 0 router violations, 50 s to GDS; setup +92.0 ps and hold
       +66.0 ps on the changed paths.
   * - frozen_69a
     - Sign-off's frozen check with ``layers`` naming M1 to M5.
     - FAIL on each of M1 to M5, V1 to V4: the check holds the layers it
       names. The configuration now holds V5 to Pad.
   * - frozen_69b
     - The same with V5, M6 to M9, V6 to V9 and Pad held.
     - PASS 16 of 16; 0 cells added, removed, resized or moved; 24 nets
       rerouted.
   * - neq_69a to neq_69c
     - Logic proof of the routed netlist against the patched synthesis.
     - Did not build: lockup latches, their buffers and the spare flops have
       no partner. ``checks/cut_netlist.py`` now drops lockup latches with
       the buffers behind them (only SI pins may read them) and registers
       that drive nothing.
   * - neq_69d
     - The same.
     - PASS at every register, clock gate, macro and output port.
   * - neq_probe_69
     - The same proof on S45 1.1's routed netlist.
     - FAIL, the netlists differ, as they must.
   * - points_69
     - ``make s452_points``.
     - 11 of 1,284 points of ``u_config`` differ.
   * - wt_69
     - Sign-off without the function group, on eco_69a2's layout.
     - 23 passed; goals unjudged without the bench. Setup +16.4 ps and hold
       +13.3 ps, S45 1.1's.
   * - review
     - Rows W1 to W13.
     - No functional failure; three medium findings (W9 to W11).
   * - spares_69a
     - Spare check on eco_69a2's layout, its spares counted as used.
     - FAIL: every spare had lost its dont_touch in the DEF round trip, and
       an AO22 lay 47.4 um from (205.2, 79.0). The load step now restores
       dont_touch, and ``write_low_nr`` became a NAND2 and an inverter.
   * - eco_69b
     - The ECO of the committed list: 12 spares.
     - 25 nets, 0 router violations; setup +99.8 ps, hold +66.0 ps on the
       changed paths. Run twice, identical DEF and GDS (533eb8f0, bf98b86b).
   * - spares_69b
     - Spare check on eco_69b.
     - PASS: largest distance 34.8 um (NAND2), limit 40.
   * - masks_69b
     - ``make masks`` on eco_69b.
     - PASS: 8 masks changed, none below M1.
   * - function_69a
     - Sign-off's function checks with the two new runs added to S45's 12.
     - FAIL design: 14 runs, at most 12. The checks now close S45's
       profile_write and far_end_faults runs.
   * - function_69b
     - The same with 12 runs.
     - PASS: bench 18 of 18, coverage 99.4% of lines, mutants 26 of 30
       (control 19 of 20).
   * - equiv_routed_69a
     - The equivalence checker on the routed netlist against the patched
       RTL.
     - INCONCLUSIVE (exit 2): no register relation found, budget used at
       1,265 s.
   * - equiv_routed_69b
     - The equivalence checker on the routed netlist against the patched
       synthesis netlist (``make s452_equiv_routed``).
     - EQUIVALENT (exit 0) in 72 s.

Equivalence
-----------

- The equivalence checker proves the patched synthesis equal to the patched
  RTL, and the routed netlist equal to the patched synthesis (exit 0 both).
  Against the patched RTL directly it found no register relation and ended
  undecided (exit 2, run equiv_routed_69a); that job is a listed miss and
  stands in no target.
- The open tools prove the routed netlist equal to the patched synthesis as
  logic at every register, clock gate, macro and output port
  (``checks/netlist_equiv.sh``), and find S45 1.1's routed netlist different
  from it, as they must (``make s452_equiv_probe``).
- The sign-off command's equiv (against the patched synthesis) and rtl
  (against the patched RTL) checks pass on the routed netlist.
- ``make s452_rtl_proof`` proves S45 1.2's RTL equal to S45's everywhere but
  the next state of ``response_timeout_q`` and the read data in the ID read
  cycle (``access_q & hit_id_q & ~desc_done``), after checking that every
  other source file is the same byte for byte. Yosys exposes every register
  of both config units and SAT proves the next states and outputs equal.
  The same proof on a copy whose CREDIT_LIMIT resets to 96 fails with a
  counterexample.

Tests
-----

The bench may have twelve runs, so S45 1.2's checks close two of S45's:

- ``profile_write`` ends with writes of 0, 1, 511, 512, 513, 0xFFFF and
  0xFFFF0000 to RESPONSE_TIMEOUT, each with its write response (data as
  sent, no error) and its read-back against the reference model (512, 512,
  512, 512, 513, 0xFFFF and 512), the ID read (0x0A7C4402), a write of 1000
  kept through a ring reset, and 2,048 after a core reset.
- ``far_end_faults`` ends with RESPONSE_TIMEOUT written as 1 and a lost
  bucket, whose ``res_error`` must come 512 to 560 core cycles after the far
  end sends the last bucket. It came after 545.

Both also stand alone as ``+test=s452_register`` and ``+test=s452_timeout``,
which ``make s452_gate`` runs on the routed netlist (both pass) and the
sign-off command's gate simulation covers in the two closing runs.

.. list-table:: Probes (``make s452_bench_probe``, ``make s452_gate_probe``)
   :header-rows: 1

   * - copy
     - register checks stop on
     - time-out check stops on
   * - S45 1.1's RTL with S45 1.2's bench and model
     - write of 0 reads 0, expected 0x200
     - ``res_error`` after 0 cycles, before 512
   * - floor at 256
     - write of 0 reads 0x100, expected 0x200
     - ``res_error`` after 288 cycles (289 in far_end_faults), before 512
   * - S45 1.1's routed netlist
     - as on S45 1.1's RTL
     - as on S45 1.1's RTL

No probe shows that the ring-reset step can fail, since no copy clears the
register on a ring reset.

Sign-off
--------

Run signoff_70 rebuilt S45 1.1 and S45 1.2 from a clean clone of commit
12621d3 with ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, with an
empty build folder and an empty HOME, in 194 minutes on 15 cores. The ECO
stage found the rebuilt S45 1.1 equal to its release (GDS 48b68af8, final DEF
c94a03e4) and made the same S45 1.2 as run eco_69b (final DEF 533eb8f0, GDS
bf98b86b). ``runs/signoff_70.txt`` is an excerpt of its reports.

- S45 1.1: SIGNOFF PASS, 28 passed, its figures as in run signoff_68.
- S45 1.2: SIGNOFF PASS, 29 passed. The frozen check passed 16 of 16 against
  S45 1.1's final DEF, with 0 cells added, removed, resized or moved and 25
  nets rerouted. The configuration's goal of hold_slack_ns at least 0.006
  passed. Its 15 figures are in ``runs/signoff.csv``.
- Worst paths of S45 1.2, the same as S45 1.1's: setup +16.4 ps at SS on
  ``u_config.counter_q[5][1]`` into ``counter_q[5][24]``, hold +13.3 ps at FF
  on lane 3's write data into its buffer and +14.9 ps at SS, in both modes.
- IR drop 1.68% on VDD at ``clkbuf_0__014636_``, the root buffer that S45
  1.1's record traces, and 1.47% on VSS. Power 233.9 mW at TT (S45 1.1
  234.0 mW). Wire 629,241 um against 629,100 um.
- Bench 18 of 18, line coverage 99.4%, mutants 26 of 30 (control 19 of 20;
  survivors 1, 16, 25 and 28, and 102 in control logic, as in S45 1.1),
  gate-level simulation 24
  of 24 on the patched synthesis and on the routed netlist, equiv 6 of 6 and
  rtl 6 of 6, DRC 3 of 3 and LVS 7 of 7.
- The own checks of both passed: scan shift on the routed netlist with the
  clock pins 1 ns late and 1 ns early (and the copy without a lockup latch
  fails), reset unknowns, start utilization 62.0% and final 69.6%, SLVT 5.9%,
  Gray buses 139.1 and 195.3 ps, core_clk 214.9 ps insertion with lane trees
  up to 47.8 ps of skew, the scan enable window of 0.91 to 8.32 ns, and the
  skew runs on the routed netlists (510 results each, none lost or
  reordered, margin 29). S45 1.2's spare check counts its twelve spares as
  used and passes at 34.8 um (NAND2).
- S45 1.2's other own checks passed: ``s452_gate`` (both new runs on the
  routed netlist), the mask comparison and its probe, the equivalence
  checker's proofs of the patched synthesis against the patched RTL and of
  the routed netlist against the patched synthesis (EQUIVALENT both), the
  open-tool proof and its probe, the 11 compare points, the shortfall probe
  (``shortfall of NAND2x1 in spare cluster 22: 3 wanted, 2 free``), the RTL
  proof and its probe, and the bench and gate probes.

``make s452_changed_slack`` times the eleven changed endpoints on what the
two sign-off runs left (their layout database, parasitics and effective SDC,
func mode):

.. list-table:: Changed endpoints at sign-off (ps, run signoff_70)
   :header-rows: 1

   * - endpoints
     - check
     - S45 1.1
     - S45 1.2
   * - ``response_timeout_q[9:0]``
     - setup at SS
     - +165.2 (bit 7, from the core reset synchronizer)
     - +113.2 (bit 7, the same start)
   * - ``rdata_q[8]``
     - setup at SS
     - +42.0 (from ``capture_addr_q[1]``)
     - +42.0 (the same path; the ID term is a constant)
   * - ``response_timeout_q[9:0]``
     - hold at FF
     - +44.0 (bit 2, its own hold loop)
     - +44.1
   * - ``rdata_q[8]``
     - hold at FF
     - +70.4
     - +70.4
   * - ``response_timeout_q[9:0]``
     - setup at FF, hold at SS
     - +388.3, +99.0
     - +363.9, +99.2

The worst of them is far from the block's worst paths. The flow's own
estimate (+99.8 ps at SS on the write data) was lower than sign-off's,
since the flow times with its own extraction.

``make released`` at commit 12621d3 (run released_70, a second clean clone)
rebuilt releases 1.1, 1.2 and S45 1.0 to their released final DEFs
(db28ab9e, 5fe93191, 7508553f) and GDS (6a765404, 1a5b5d80, 7c1eae57), in
12 minutes.

Release
-------

``signoff run signoff/oloron_atcam_s452.toml -j 12 --release`` on the build
of signoff_70 first failed (run release_70a, commit 9cfa0cd): beside a CI run,
the shift mode's audit at SS ran past the command's 60-minute time-out, so
sdc, exceptions, clocks and constrained failed and the record check missed
their figures. The other 25 checks passed. The configuration got
``patience = 2``, which doubles every time-out and changes no judgement
(commit dc2cd59), and the second run gave SIGNOFF PASS with 30 passed,
frozen 16 of 16, record 17 of 17, rebuilt 6 of 6 and nothing open, in 4,142 s
(run release_70; ``runs/release_70.txt``). ``runs/release_views_s452.rst``
gives the views' sizes and SHA-256. ``runs/release.rst`` has the release
section.

CI
--

CI gained S45 1.2's ECO stage with its shortfall probe, the equivalence
checker's two proofs, the mask comparison with its probe and S45 1.2's
function checks. With the earlier list that made 35 targets and 5,855 s in a
clean clone beside the release runs (run ci_clone_70_busy, commit 9cfa0cd);
its longest steps were release 1.1's function checks (686 s), routed checks
(774 s) and early sign-off (538 s), all on a layout that stays as released.

CI now tests S45 1.2 with S45 1.1 under it, and the flow stages, early
sign-off and routed checks of releases 1.1, 1.2 and S45 1.0 left it, since
``make released`` rebuilds those layouts to their recorded DEFs and GDS. The
mutant proofs and S45's store proof moved to ``make signoff``'s own checks.
In a clean clone of commit 5680c4f with an empty HOME, CI passed 16 of 16 in
2,165 s beside the release run (run ci_clone_70) and in 2,697 s (45 minutes)
with nothing else running (run ci_clone_70_alone), over the 40-minute aim.

Three of CI's steps did not test S45 1.2, although the README and the ``ci``
comment said that they did. ``bench-extra`` (reset_tx and ring_parity),
``bench-probe`` and ``bench-tables`` took the simulator include's defaults,
which are release 1.1's frozen RTL, bench and model, so S45 1.2's RTL never
ran at TABLES 1 or 3 or in those two runs. ``s452_bench_extra``,
``s452_scoreboard_probe`` and ``s452_bench_tables`` now run the same rules on
S45 1.2's patched sources and take their place (commit 53f7740). The
scoreboard probes first run the workload without a probe, which must pass,
so that a run which fails for another reason no longer counts as the probe's
failure (commit 9121efb). ``make s452_extra_probe`` runs the three steps on
S45 1.1's RTL with S45 1.2's bench and model. Each step fails, and every one
of its 11 runs fails on the ID read at the end of the run (run
extra_probe_71):

.. code-block:: text

   probe S45 1.1 RTL: s452_bench_extra failed as it must
   probe S45 1.1 RTL: s452_scoreboard_probe failed as it must
   probe S45 1.1 RTL: s452_bench_tables failed as it must
   probe S45 1.1 RTL: all 11 runs fail on the ID: 4 x 0a7c4501 3 x 0a7c4502 4 x 0a7c4503

These steps catch the part code but not the floor. On the probe copy with a
floor of 256 and part code 0x44 all three pass (run floor256_twins_71),
because none of their runs writes RESPONSE_TIMEOUT below 512. The floor is
checked by the profile_write, far_end_faults and S45 1.2 runs at TABLES = 2
only. ``make signoff`` now runs the three steps, the probe, and the mutant
proofs on S45 1.2's lane RTL (run mutant_proof_71: 4 jobs pass, 8 changed
designs fail as they must).

In a clean clone of commit 9e66e03 with an empty HOME and nothing else
running but one 5-second bench run, CI passed 16 of 16 in 758 s (run
ci_clone_71). That commit also gives the mask XOR 8 threads instead of 3 and
S45 1.2's function checks 12 jobs instead of 8.

.. list-table::
   :header-rows: 1

   * - step
     - ci_clone_70_alone (s)
     - ci_clone_71 (s)
   * - ``s452_function``
     - 777
     - 259
   * - ``s452_eco``
     - 474
     - 121
   * - ``masks_probe``
     - 454
     - 75
   * - ``s452_equiv``
     - 306
     - 109
   * - ``masks``
     - 209
     - 42
   * - ``s452_equiv_routed``
     - 133
     - 52
   * - whole list
     - 2,697
     - 758

The ECO stage and the two equivalence proofs did not change between the two
runs, yet ran 2.6 to 3.9 times faster, so most of the gain is the machine's
speed on the day, not the new thread counts. CI's time therefore depends on
the machine's state, and 2,697 s stands as its slowest measured figure. A
clean clone of commit 9b419a9, whose code is that of 9e66e03, passed 16 of 16
in 1,033 s alone an hour later (run ci_clone_71b), and commit 2e2a887, where
``s452_bench_extra`` calls ``bench-extra``, in 1,005 s (run ci_clone_71c).
Commit 1de4075, which changed only the test plan and design review, passed 16
of 16 in 899 s alone (run ci_clone_72).

A clean-clone ``make signoff`` of commit f007aff (run signoff_71, 6,433 s
with nothing else running) then ran the new own checks in place. S45 1.1 and
S45 1.2 were rebuilt to the same final DEFs (c94a03e4, 533eb8f0) and S45
1.2's GDS (bf98b86b) as in signoff_70. Both gave SIGNOFF PASS, S45 1.1 with
29 passed and S45 1.2 with 30, and every own check of both passed. Among them
were the three extra bench steps on S45 1.2's sources, ``s452_extra_probe``,
the mutant proofs on S45 1.2's lane and S45's store proof, none of which a
``make signoff`` had run before. ``runs/signoff_71.txt`` has the result
lines.

After that run, ``s452_extra_probe`` was made to remove an earlier probe's
run logs first, since a step that stopped before its runs could otherwise
have passed the ID check on stale logs (commit e6efc1c). With an RTL file
that does not exist it fails on the first missing log (run
extra_probe_bad_71), and on S45 1.1's RTL it fails on all 11 runs as before.

Open
----

- The equivalence checker does not decide the routed netlist against the
  patched RTL (run equiv_routed_69a); the proof goes through the patched
  synthesis, which it proves equal to both.
- Mutants stay at the bar, 26 of 30.
- No probe shows that the ring-reset step of the register checks can fail.
- The ECO stage was written and first run before the plan's review; the
  review's findings W9 to W11 were then mended and the stage run again
  (eco_69b).
- S45 1.1's setup and VDD drop causes are traced in its record but not
  mended: S45 1.2 keeps S45 1.1's cells and grid.
