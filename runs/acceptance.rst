Skew acceptance runs
====================

The acceptance result asks for a testbench run with up to 32 blocks of lane-to-lane skew and the far
end's clock at +200 ppm and at -200 ppm, with no result lost or reordered and the minimum elastic
buffer margin reported. We ran both cases on the RTL (``make bench-skew-plus bench-skew-minus``) and
on the routed netlist (``make bench-gate``).

Setup
-----

- Lane skews are set per lane from 0 to 32 blocks (lanes 3 and 0 at 0, lanes 5 and 9 at 32), so the
  spread is exactly 32 blocks. The far end's lane clocks run at 804.9 MHz scaled by the ppm offset,
  and the core clock stays at 0.6779 ns.
- The scoreboard pops the oldest open lookup on every result and compares its tag, which is unique
  per lookup, so a reordered result fails at once. A lost result leaves a lookup open, which the
  drain and the final checks report.
- The margin is 64 less the highest high-water mark over the 16 lanes, read over the ring from the
  LANE_STATUS registers. The mark follows the core's occupancy (synchronized write pointer less read
  pointer), and in both runs each lane's mark is 35 less its skew, so the figure tracks the real fill.
- The netlist run uses the routed netlist with the fill and tap cells removed, the kit's cell models
  and our own macro models, at zero delay. The kit has models of the regular-Vt cells only, so the
  low and super-low Vt cells are renamed to their regular-Vt twins, which have the same function.
  Scan ports are held inactive (scan_en and test_mode low).

Results
-------

======================  =========  ========  ===========  ============
run                     outcome    results   min margin   run time
======================  =========  ========  ===========  ============
RTL, +200 ppm           pass       497       29 blocks    2.2 s
RTL, -200 ppm           pass       497       29 blocks    2.2 s
netlist, +200 ppm       pass       497       29 blocks    not timed
netlist, -200 ppm       pass       497       29 blocks    47 s
======================  =========  ========  ===========  ============

Both runs end with ``SUMMARY test skew: 497 results (398 hits, 99 misses, 0 errors), 1492 requests
checked, 1492 buckets sent`` and ``BENCH PASS``. The netlist build takes about 1 min 40 s.

The first runs took the RTL of commit d96f29c and the routed netlist of the layout built from that
commit's tree. ``make bench-gate`` was then run again on the routed netlist of commit b14b47b, the
layout of the sign-off run, with the ECO stage's cells in it: both runs passed with 497 results and a
minimum margin of 29 blocks, and the build and both runs took 1 min 58 s together.

The RTL that holds admissions for room in the TX path (commit e904cb6) was run again: the two RTL
runs in ``make bench`` and ``make bench-gate`` on the routed netlist of its layout (run route_63)
passed with 497 results each and a minimum margin of 29 blocks, and the netlist build and both runs
took 3 min 47 s together on a machine shared with a sign-off run.

``make bench-probe`` runs the workload with the 20th result hidden from the scoreboard, and again
with the 20th and 21st results shown to it in swapped order. Both runs fail with ``result tag fa83,
expected 5c4c``, so the scoreboard catches a lost and a reordered result at the first result after
the fault.

Release 1.2
-----------

``make eco1_bench_gate`` builds the same gate-level bench from the ECO's routed netlist with the
patched bench and reference model, whose bucket address is release 1.2's, and runs both skew cases
(run skew_gate_eco1_66, on the netlist of the ECO layout of commit a1b30f7; the clean-clone build
of commit f724028 gave a netlist with the same SHA-256, af83707d). Both runs passed and ended with
``SUMMARY test skew: 510 results (400 hits, 110 misses, 0 errors), 1512 requests checked, 1512
buckets sent`` and ``BENCH PASS``, with a minimum margin of 29 blocks. The count differs from
release 1.1's 497 results (398 hits); the skew run offers traffic for a fixed time, and the cause
of the difference was not traced. The netlist build and both runs took 98 s together.

The two RTL skew runs of release 1.2 are part of the sign-off command's bench check on the patched
sources (run eco1_function_65 and the release 1.2 sign-off), which passed with a margin of 29.

What was not shown
------------------

- The netlist run is at zero delay, so it shows the function of the crossings (Gray pointers,
  synchronizers, deskew) through the gates but no timing. Pointer bus spread and synchronizer
  timing are covered by the Gray bus report on routed parasitics, not here.
- The zero-delay run cannot show metastability or a wrong sample at a crossing, because every
  asynchronous edge is resolved in one order by the simulator.
- The skew and ppm were checked by reading the far-end model, not by measuring its clocks.
- The scoreboard probes act at the bench's side of the result port, not inside the design.
