Releases
========

S45 1.2
-------

S45 1.2 of ``oloron_atcam`` is S45 1.1 with a metal-only functional ECO made
with its spare cells: RESPONSE_TIMEOUT stores 512 for any write below 512, and
the ID register reads part code 0x44 (``eco/s452.patch``; the S45 1.2 ECO
note; ``runs/s452.rst``). The ECO stage builds it from S45 1.1's routed
database, rebuilt from the committed flow and checked against S45 1.1's
release first. Its hand-off views are in ``views/s452/``; those of the earlier
releases stay as they are.

Release run
~~~~~~~~~~~

The repository at 12621d3 was cloned into an empty folder, with an empty
build folder and an empty HOME, and the clone ran::

   make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It rebuilt S45 1.1 from committed files to its released GDS (48b68af8) and
final DEF (c94a03e4), made S45 1.2 by the ECO stage, wrote the hand-off views
of both, ran the whole sign-off command with ``--record`` on the two
configurations and then the project's own checks, in 193 minutes on 15 cores
(run signoff_70).

- S45 1.1: SIGNOFF PASS, 28 passed, with the figures of run signoff_68.
- S45 1.2: SIGNOFF PASS, 29 passed in both modes and at every corner, the
  frozen check 16 of 16 against S45 1.1's final DEF. Setup +16.4 ps at SS,
  hold +13.3 ps at FF (goal at least 6 ps), IR drop 1.68% on VDD and 1.47% on
  VSS. Final DEF 533eb8f0 and GDS bf98b86b, the same as the working tree's.
  Its own checks, the mask comparison, the equivalence proofs and the probes
  passed.
- ``make released`` in a second clean clone of 12621d3 rebuilt releases 1.1,
  1.2 and S45 1.0 to their released final DEFs and GDS (run released_70).
- ``runs/signoff_70.txt`` holds the excerpt.

``--release`` on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run on that build, at commit 9cfa0cd (records only after 12621d3),
was::

   signoff run signoff/oloron_atcam_s452.toml -j 12 --release --out build/signoff/s452_release

It ran beside a CI run, and the shift mode's audit at SS did not finish within
the command's 60-minute time-out, so sdc, exceptions, clocks and constrained
failed and the record check missed their four figures: SIGNOFF FAIL (run
release_70a). In run signoff_70 the same audit had taken about an hour
with nothing beside it (its log spans 63 minutes).
The configuration then got ``patience = 2``, which doubles every time-out and
changes no judgement (commit dc2cd59), and the same command ran again on the
same build.

It gave SIGNOFF PASS with 30 passed; lock, antenna, levels and faults read
N/A. The frozen check passed 16 of 16, the record check 17 of 17 (every
figure of S45 1.2 in ``runs/signoff.csv`` agrees with the build), and the
rebuilt check found the committed views equal to the built ones (6 of 6). It
took 4,142 s (run release_70), beside two CI runs for 60 of its 69 minutes, and
reported nothing open. ``make s452_release_record`` then wrote
``runs/release_views_s452.rst`` in the clone. ``runs/release_70.txt`` holds
the excerpt. S45 1.2 is the layout of commit 12621d3: the commits after it
change records, CI's list, the configuration's patience and the frozen
table's reason, and no input of the layout.

S45 1.1
-------

S45 1.1 of ``oloron_atcam`` is S45 1.0's RTL laid out again with balanced scan
chains and lockup latches, spare cells and a larger hold margin, by the release
flow with ``flow/s451_settings.tcl`` (commit d562160; ``runs/s451.rst``). Its
hand-off views are in ``views/s451/``; those of releases 1.1, 1.2 and S45 1.0
stay as they are.

Release run
~~~~~~~~~~~

We cloned the repository at d562160 into an empty folder, with an empty build
folder and an empty HOME, and ran::

   make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It rebuilt releases 1.1 and 1.2, S45 1.0 and S45 1.1 from committed files to
the GDS and the hand-off views, ran the whole sign-off command with
``--record`` on the four configurations, and then the project's own checks on
the four layouts, in 166 minutes on 15 cores, beside a CI run for its first 45
minutes (run signoff_68).

- Release 1.1: SIGNOFF PASS, 28 passed. Final DEF db28ab9e, as released.
- Release 1.2: SIGNOFF PASS, 29 passed. Final DEF 5fe93191, as released.
- S45 1.0: SIGNOFF PASS, 28 passed. Final DEF 7508553f, as released.
- S45 1.1: SIGNOFF PASS, 28 passed in both modes and at every corner. Setup
  +16.4 ps at SS, hold +13.3 ps at FF (goal at least 6 ps), IR drop 1.69% on
  VDD and 1.47% on VSS, die 28,541 um2 against 28,850. Its own checks, the
  floorplan and chain check, the early sign-off and the skew runs on the
  routed netlist passed.
- The clone's S45 1.1 netlist and DEF have the SHA-256 of the working tree's
  (7155272b and c94a03e4), and its views equal the committed ones.
- ``runs/signoff_68.txt`` holds the excerpt.

``--release`` on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same build we ran::

   signoff run signoff/oloron_atcam_s451.toml -j 12 --release --out build/signoff/s451_release

It gave SIGNOFF PASS with 29 passed; lock, frozen, antenna, levels and faults
read N/A. The record check passed 17 of 17 items, so every figure of S45 1.1
in ``runs/signoff.csv`` agrees with the build, and the rebuilt check found the
committed views equal to the built ones (6 of 6). It took 2,351 s (run
release_68) and reported nothing open. ``make s451_release_record`` then wrote
``runs/release_views_s451.rst`` in the clone, at commit 652745f, which adds
records only to d562160. ``runs/release_68.txt`` holds the excerpt. S45 1.1 is
the layout of commit d562160.

S45 1.0
-------

S45 1.0 of ``oloron_atcam`` is the derivative of release 1.2 whose four
256x128 stores are each built from two 256x64 macros: the RTL, bench and model
of release 1.1 with ``eco/eco1.patch`` and ``s45/s45.patch`` applied and the
store wrapper of ``s45/rtl``, laid out anew by the release flow with
``flow/s45_settings.tcl`` (commit f5ee33a; ``runs/s45.rst``). Its hand-off
views are in ``views/s45/``; those of releases 1.1 and 1.2 stay as they are.

Release run
~~~~~~~~~~~

We cloned the repository at f5ee33a into an empty folder, with an empty build
folder and an empty HOME, and ran::

   make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It rebuilt releases 1.1 and 1.2 and S45 from committed files to the GDS and
the hand-off views, ran the whole sign-off command with ``--record`` on the
three configurations, and then the project's own checks on the three
layouts, in 99 minutes on 15 cores (run signoff_67).

- Release 1.1: SIGNOFF PASS, 28 passed, setup +32.3 ps and hold +1.4 ps as in
  its release run. Its final DEF has the SHA-256 of the build before this
  session's flow changes (db28ab9e).
- Release 1.2: SIGNOFF PASS, 29 passed, setup +21.1 ps and hold +6.4 ps, and
  its final DEF is again 5fe93191.
- S45: SIGNOFF PASS, 28 passed in both modes and at every corner. Setup
  +27.4 ps at SS, hold +3.9 ps at FF, IR drop 1.49% on VDD and 1.47% on VSS,
  die 28,541 um2 against 28,850.
- Own checks on the three layouts pass, and for S45 also the floorplan check
  (62.01%, 4.477:1, 25 macros on the grids), the store proof, the source
  comparison with release 1.2 and the skew runs on the routed netlist (510
  results each, margin 29).
- The clone's S45 routed netlist and DEF have the SHA-256 of the working
  tree's (5fbabd5d and 7508553f), and its abstract and timing views equal the
  committed ones. ``runs/signoff.csv`` came out unchanged.
- The lock check reads N/A in the clone. ``runs/signoff_67.txt`` holds the
  excerpt.

``--release`` on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same build we ran::

   signoff run signoff/oloron_atcam_s45.toml -j 12 --release --out build/signoff/s45_release

It gave SIGNOFF PASS with 29 passed; lock, frozen, antenna, levels and faults
read N/A. The record check passed 17 of 17 items, so every figure of S45 in
``runs/signoff.csv`` agrees with the build, and the rebuilt check found the
committed views equal to the built ones. It took 1,631 s (run release_67) and
reported nothing open. ``make s45_release_record`` then wrote
``runs/release_views_s45.rst`` in the clone. ``runs/release_67.txt`` holds the
excerpt. S45 1.0 is the layout of commit f5ee33a.

Runs behind the README's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figures
     - run
     - commit
   * - sign-off verdict, die area, setup, hold, IR drop, DRC and LVS,
       gate-level simulation, cycles per bucket, buffer margin, coverage,
       mutants, and the own checks
     - signoff_67
     - f5ee33a
   * - ``--release`` verdict and record check
     - release_67
     - f5ee33a
   * - floorplan trials
     - trial_s45_t0 to trial_s45_t2
     - 4a738a6
   * - CI with the S45 steps
     - ci_clone_67
     - fa5c847

Views
~~~~~

``runs/release_views_s45.rst`` lists every view of S45 with its size and
SHA-256, as ``make s45_release_record`` wrote it in the release clone.

Open rows
~~~~~~~~~

None. The aspect ratio row of ``signoff/pending`` is that of releases 1.1 and
1.2, and S45 meets it.

Release 1.2
-----------

Release 1.2 of ``oloron_atcam`` is the functional ECO of release 1.1 that
gives each candidate table a bucket address of its own: the RTL, bench and
reference model of release 1.1 with ``eco/eco1.patch`` applied, and the
layout that the ECO stage makes from release 1.1's routed database (commit
a1b30f7; ``runs/eco1.rst``). Its hand-off views are in ``views/eco1/``;
release 1.1's views stay as they are in ``views/``.

Release run
~~~~~~~~~~~

We cloned the repository at f724028 into an empty folder, with an empty build
folder and an empty HOME, and ran::

   make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It rebuilt release 1.1 and the ECO from committed files to the GDS and the
hand-off views, ran the whole sign-off command with ``--record`` on both
configurations, and then the project's own checks on both layouts, in about
54 minutes on 15 cores (run signoff_66).

- Release 1.1: SIGNOFF PASS, 28 passed, with the slacks of its release run.
- Release 1.2: SIGNOFF PASS, 29 passed in both modes and at every corner,
  frozen 7 of 7. Setup +21.1 ps at SS, hold +6.4 ps at FF.
- Own checks on both layouts: scan shift, reset, start utilization 62.0%,
  SLVT share (8.5% and 10.8%), clock trees and Gray buses all pass.
- The lock check reads N/A in the clone; it passes in the working tree for
  both configurations (run lock_66).
- The figures went to ``runs/signoff.csv``, and ``runs/signoff_66.txt`` holds
  the excerpt.

The clone's routed ECO netlist has the same SHA-256 as the working tree's, on
which the skew runs were made (run skew_gate_eco1_66).

``--release`` on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the records above were committed (commit 796d7c9, which changes no
input of the design), the clone was brought to that commit and we ran::

   signoff run signoff/oloron_atcam_eco1.toml -j 10 --release --out build/signoff/release_eco1

It gave SIGNOFF PASS with 30 passed; lock, antenna, levels and faults read
N/A. The record check passed 17 of 17 items, so every figure of release 1.2
in ``runs/signoff.csv`` agrees with the build. It took 1,924 s (run
release_66). ``--release`` reported nothing open. The aspect ratio and the
one hash spread miss are the specification's targets, which the sign-off
command does not judge; they stay open below. ``runs/release_66.txt`` holds
the excerpt.

Runs behind the README's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figures
     - run
     - commit
   * - sign-off verdict, die area, setup, hold, frozen, IR drop, DRC and
       LVS, gate-level simulation, SLVT share, starting utilization, cycles
       per bucket, buffer margin, coverage, mutants
     - signoff_66
     - f724028
   * - ``--release`` verdict and record check
     - release_66
     - 796d7c9
   * - clock trees and Gray buses (``runs/eco1/clock_trees.rpt``,
       ``runs/eco1/gray_buses.rpt``)
     - signoff_66 (``make eco1_checks``)
     - f724028
   * - cones, cells copied and removed, nets rerouted by the patch, flow
       timing per clock group
     - eco1_65
     - a1b30f7
   * - skew acceptance on the routed netlist
     - skew_gate_eco1_66
     - f22019d (the layout of a1b30f7)
   * - hash spread, before and after
     - hash_spread_65
     - 789325d
   * - equivalence of the routed netlist through the patched synthesis
     - eco1_equiv_65
     - a1b30f7
   * - ECO probe
     - eco1_probe_65
     - b4e85cf
   * - CI with the ECO steps
     - ci_clone_66
     - 6a72723

Views
~~~~~

``runs/release_views_eco1.rst`` lists every view of release 1.2 with its size
and SHA-256, as ``make eco1_release_record`` wrote it in the release clone at
commit 796d7c9, whose ECO final stage input hash is 52575d8f.

Open rows
~~~~~~~~~

- ``aspect_ratio`` (``signoff/pending``): 3.76:1 against 4.5:1, as in 1.1;
  the ECO keeps the outline.
- ``hash_spread_1_2`` (``signoff/pending``): the exact 5-tuple pass at 1,024
  buckets shares a bucket in all three tables for 2 key pairs in 200 draws,
  against a baseline whose largest draw is 0; independent hashing expects
  about 1.5 (``runs/hash_spread.rst``).
- The ID register reads the same in releases 1.1 and 1.2 (design review,
  row E5).
- The equivalence checker does not decide the routed ECO netlist against the
  patched RTL; the proof goes through the patched synthesis.

Release 1.1
-----------

Release 1.1 of ``oloron_atcam`` is the design of commit 4066df3: the RTL of
release 1.0, the layout at 62% starting utilization with the RX capture
registers and the lane buffers' write clocks on a short branch at each lane
clock pin, hold repair that gives cells only to ends under the margin, and the
views in ``views/``. The records were committed after it and change no input
of the design; the final stage's input hash is 7a56bdb8 for all of them up to
commit 8f34b9a. Commit ff9e765 then moved the router's own options into its
hook, which changes the scripts' text and so every stage's input hash, and the
rebuild in the working tree gave the same SHA-256 for all ten views (run
route_64_hook).

Release run
~~~~~~~~~~~

We cloned the repository at 4066df3 into an empty folder, with an empty build
folder and an empty HOME, and ran::

   make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It rebuilt the design from committed files to the GDS and the hand-off views,
ran the whole sign-off command with ``--record``, and then the project's own
checks, in 1,845 s on 15 cores (run signoff_64).

- Sign-off: SIGNOFF PASS, 28 checks passed in both modes and at every corner.
  The lock check reads N/A in the clone; it passes in the working tree (run
  lock_64).
- Own checks: scan shift, reset, start utilization 62.0%, SLVT share 8.5%,
  clock trees and Gray buses all pass.
- The figures went to ``runs/signoff.csv``, and ``runs/signoff_64.txt`` holds
  the excerpt.

The working tree's build of the same commit gave the same SHA-256 for all ten
hand-off views, so no difference needed a cause.

``--release`` on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the records above were committed (commit 57b8949, which changes no
input of the design), the clone was brought to that commit and we ran::

   signoff run signoff/oloron_atcam.toml -j 10 --release --out build/signoff/release

It gave SIGNOFF PASS with 29 checks passed; lock, frozen, antenna, levels and
faults read N/A. The record check passed 17 of 17 items, so every figure of
``runs/signoff.csv`` agrees with the build. It took 2,090 s beside the CI run
of the same commit (ci_clone_64). ``--release`` reported nothing open. The
aspect ratio, which is the specification's target and not a check of the
sign-off command, stays open below. ``runs/release_64.txt`` holds the
excerpt.

Runs behind the README's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figures
     - run
     - commit
   * - sign-off verdict, die area, setup, hold, IR drop, DRC and LVS, SLVT
       share, starting utilization, aspect ratio, cycles per bucket,
       buffer margin, coverage, mutants
     - signoff_64
     - 4066df3
   * - clock trees and Gray buses (``runs/clock_trees.rpt``,
       ``runs/gray_buses.rpt``)
     - signoff_64 (``make checks``)
     - 4066df3
   * - hold cells, flow figures by class
     - route_64
     - 4066df3
   * - skew acceptance on the routed netlist
     - skew_gate_64
     - 4066df3
   * - skew acceptance on the RTL, synthesis cells at TABLES 1, 2 and 3
     - skew_gate_63, synth_t1c to synth_t3c
     - e904cb6 (the same RTL)
   * - mutant 1 proof
     - mutant_proof_64
     - fd97a78

Views
~~~~~

``runs/release_views.rst`` lists every view with its size and SHA-256, as
``make release_record`` wrote it in the release clone at commit 57b8949, whose
final stage input hash, 7a56bdb8, is that of 4066df3.

Open rows
~~~~~~~~~

- ``aspect_ratio`` (``signoff/pending``): 3.76:1 against 4.5:1, as in 1.0.
- The largest hold class is the lane buffers' write data, from the macro's
  50 ps hold time, and the core_clk class moves between runs with the setup
  repair's changes to the gated core branches.
- Hold at FF is +1.4 ps on the ``lkp_tag`` inputs.
- The interface note gives the response time-out's bound from an internal
  event, and the bench's 48-cycle margin is not in the note.

Release 1.0
-----------

Release 1.0 of ``oloron_atcam`` is the design of commit e904cb6: the RTL with
the response time-out and with room in the TX path, the layout at 62% starting
utilization, and the views in ``views/``. The records of the release were
committed after it and change no input of the design.

Release run
~~~~~~~~~~~

We cloned the repository at e904cb6 into an empty folder, with an empty build
folder and an empty HOME, and ran::

   make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It rebuilt the design from committed files to the GDS and the hand-off views,
ran the whole sign-off command with ``--record``, and then the project's own
checks. It took 3,701 s (62 min) on 15 cores, shared for part of the time with
a bench run and a synthesis in the working tree.

- Sign-off: SIGNOFF PASS, 28 checks passed in both modes and at every corner.
  The lock check reads N/A in the clone, which does not stand beside the
  locked limits; it passes in the working tree (run function_63).
- Own checks: scan shift, reset, start utilization 62.0%, SLVT share 9.3%,
  clock trees and Gray buses all pass.
- The figures went to ``runs/signoff.csv``, and ``runs/signoff_63.txt`` holds
  the excerpt.

We compared every figure with the working tree's build of the same commit
(runs route_63 and slack_63). Setup (+31.2 ps), hold (+9.8 ps), die area and
cell counts agree exactly, and the two builds gave the same SHA-256 for every
hand-off view, so no difference needed a cause. The README's figures are this
run's.

``--release`` on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the records above were committed (commit 81ce857, which changes no
input of the design; the final stage's input hash stays a8820519), the clone
was brought to that commit and we ran::

   signoff run signoff/oloron_atcam.toml -j 10 --release --out build/signoff/release

It gave SIGNOFF PASS with 29 checks passed; lock, frozen, antenna, levels
and faults read N/A (lock for the reason above, the rest as in every run). The
record check passed 17 of 17 items, so every figure of ``runs/signoff.csv``
agrees with the build. It took 2,755 s beside the CI run. ``--release``
reported nothing open. The aspect ratio, which is the specification's target
and not a check of the sign-off command, stays open below.
``runs/release_63.txt`` holds the excerpt.

Runs behind the README's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figures
     - run
     - commit
   * - sign-off verdict, die area, setup, hold, IR drop, DRC and LVS, SLVT
       share, starting utilization, aspect ratio, cycles per bucket,
       buffer margin, coverage, mutants
     - signoff_63
     - e904cb6
   * - clock trees and Gray buses (``runs/clock_trees.rpt``,
       ``runs/gray_buses.rpt``)
     - signoff_63 (``make checks``)
     - e904cb6
   * - hold cells, flow figures by class
     - route_63
     - e904cb6
   * - skew acceptance on the RTL and the routed netlist
     - skew_gate_63
     - e904cb6
   * - synthesis cells at TABLES 1, 2 and 3
     - synth_t1c, synth_t2c, synth_t3c
     - e904cb6
   * - scoreboard and ECO probes
     - bench_probe_63, eco_probe_63
     - e904cb6, 858edef

Views
~~~~~

``runs/release_views.rst`` lists every view with its size and SHA-256, as
``make release_record`` wrote it in the release clone. It names commit
fc6c912, the clone's head when the record was written; the views are those of
the e904cb6 build, and the final stage's input hash, a8820519, is the same
for both. The working tree's build of the same commit gave the same sums for
all ten views.

Open rows
~~~~~~~~~

- ``aspect_ratio`` (``signoff/pending``): 3.76:1 against 4.5:1. The upright
  84 um macro columns set the least core height and 62% then sets the width;
  4.5:1 at that height would start at 51.7%.
- The RX input hold cells: no short clock branch for the capture registers.
- The interface note gives the response time-out's bound from an internal
  event, and the bench's 48-cycle margin is not in the note.
- Mutant 1 has no better test: a port shows it only when a LANE_STATUS
  write lands in a window of a few core cycles before a full lane's reset
  (``runs/mutants.rst``).
