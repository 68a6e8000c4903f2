Whole sign-off of the routed design
===================================

First run: SIGNOFF OPEN
-----------------------

We ran the sign-off command in full on the routed design of commit fb98b5c
(the layout of run route_second), in both modes and at every corner, with
``--record``:

.. code-block:: sh

   signoff run signoff/oloron_atcam.toml -j 4 --record --out build/signoff/full

It took 50 minutes on 4 jobs. The verdict:

.. code-block:: text

   SIGNOFF OPEN oloron_atcam (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of the report, notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       118 of 118 items passed
   PASS  sdc          25 of 25 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   figures: bench_cycles_per_bucket=2.752 bench_min_buffer_margin=29 synth_cells=42179 die_area_um2=36974
            core_area_um2=31204 cell_area_um2=8357.7 power_mw=208.27 period_ns=0.6779 setup_slack_ns=0.021716
            hold_slack_ns=0.005826 timed_endpoints=54394 exceptions=18

Only the mutants bar is open, and it stands in ``signoff/pending`` with its
figure and the reason for each survivor. The antenna check does not apply,
since the kit has no antenna rules. The DRC deck ran on a sample of the die's
windows, as the command always does, and found no marker beyond the rules
that stock blocks also break. Power, and every figure on a macro path, rests
on the macros' typical-only Liberty and is an estimate.

Against the first whole run (run route_first), the structure, IR drop, DRC
and shift-mode SDC failures are gone (see the clock tree and routing record),
and the bench and coverage failures of that run, which came from a bench
being edited while it ran, do not recur. The figures were written to
``runs/signoff.csv`` for the record check of later runs.

Not run here: the project's own checks ran separately (``make checks``,
recorded in the checks record).

Second run: SIGNOFF PASS
------------------------

A better test in the bench run reset_rx (a lane reset that ends before a
marker, then a second one while that marker is still in the lane's buffer)
caught mutant 23, so the mutants check reached 26 of 30 and its pending row
was removed. We ran the whole command again on the same layout at commit
0034d7b, without ``--record``, so that the record check compared the figures
with ``runs/signoff.csv``:

.. code-block:: sh

   signoff run signoff/oloron_atcam.toml -j 4 --out build/signoff/full2

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  clocks       118 of 118 items passed
   PASS  sdc          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS oloron_atcam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the first run, with the same figures. The
design is still not signed off as a whole: the project's own utilization
check fails (47.3% at the start against 62%), and it stays in
``signoff/pending``.
