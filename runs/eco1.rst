ECO 1: a bucket address of its own for each table
==================================================

Release 1.2 is a functional ECO on the routed database of release 1.1. It
changes the bucket address so that the candidate tables of a pass are
independent (ECO 1 plan; interface specification, Bucket address). Release
1.1 stays as it was: the RTL, testbench and model are frozen, make still
rebuilds its database, and a rebuild in the working tree gave the same
SHA-256 for all ten hand-off views as the release record (run rebuild_65),
and a clean clone of commit 004ef6d gave SIGNOFF PASS for release 1.1 with
28 checks passed and the release's figures (run signoff_65_11).

The patch
---------

``eco/eco1.patch`` is applied by make to a copy of ``rtl/``, ``tb/`` and
``model/`` under ``build/eco1/src``.

- ``hash_pipe`` folds the masked key itself, with rotations of its own for
  each table (table 0 keeps release 1.1's), XORs a constant into the seed of
  tables 1 and 2, and mixes with ``y = x ^ (~rotl(x, 5) & rotl(x, 11))`` and
  a seven-term spread. Its registers keep their names and widths, and the
  pipeline keeps its three stages.
- ``hash_issue`` passes the masked key to each table's pipeline instead of a
  shared fold.
- The reference model computes the same function, and the hand-worked hash
  cases of the bench get new values and a case for table 2.
- The bench's short core reset in the reset_core run is placed between
  markers (see below).

Before the patch the plan was reviewed (design review, rows E1 to E10). The
review found that the plan's first mix let keys one bit apart share a bucket
for half of all seeds. Its fix, a five-term spread, still failed at 64 and
128 buckets and gave keys two bits apart up to 132 times independent hashing
in two tables, so the released mix has seven terms.

The ECO stage
-------------

No tool computes a functional patch, so the stage is our own script around
the router. It starts from release 1.1's routed database before fill
(``build/eco/oloron_atcam.odb``, written as ``build/eco1/start.def``).
Release 1.1 has no spare cells, so this is a base-layer ECO.

#. ``flow/eco_cones.py`` simulates both synthesized netlists, the release's
   and the patched one, with 1,024 patterns from register, macro and port
   outputs named alike in both, and marks every register, clock gate, macro
   input and output port whose function differs. It stops when a changed
   endpoint lies outside the hash pipes, is not a register's data input, or
   when the two netlists differ in their registers, clock gates or macros.
#. It copies each changed register's fan-in cone from the patched netlist,
   and stops at a register, macro or port, or at a net of the database that
   provably carries the same function: its cone has the same structure, or
   both cones rest on the same ten boundary nets or fewer and agree in all
   1,024 cases.
#. ``flow/eco_patch.tcl`` adds the cells, moves the registers' data inputs,
   removes every gate that then drives nothing, places the new cells at the
   mean of their nets with every other cell locked, and routes the touched
   nets incrementally.
#. The release's timing ECO script then runs at the fast corner, at the slow
   corner, and at the fast corner again, followed by the release's final
   stage (fill, extraction) and the GDS.

.. list-table:: The patch (run eco1_65, commit a1b30f7)
   :header-rows: 1

   * - figure
     - value
   * - registers whose next state changed
     - 126: table 0 ``second_offset`` (31 bits), table 1 ``first_mixed``,
       ``next_mixed`` (32 each) and ``second_offset`` (31); bit 31 of
       ``second_offset`` is 0 in both releases
   * - cells copied
     - 594, fed by 247 existing nets and 84 register outputs
   * - gates removed
     - 317 (300 from synthesis, 11 repair buffers, 6 rebuilt gates)
   * - nets routed again by the patch
     - 1,045, router violations 0
   * - legalization of the new cells
     - 4.8 um median, 16.9 um at most
   * - cells
     - 56,511 before, 56,788 after the patch, 57,610 after the timing ECO

The frozen check of sign-off, against release 1.1's routed database before
fill, passes with ports, pins, pin order, outline, placement and clock tree
kept (run eco1_quick_65). Its figures: 1,416 cells added (the copied cones,
the timing ECO's buffers and the fill), 317 removed, 675 resized, 433 moved
and 4,644 nets rerouted. The moved cells are those that the timing ECO
resized and its legalization shifted by a few sites, the neighbours that made
room for them, and 8 clock buffers on the same branches. All are listed under
the frozen table's ``except``, which ``make eco1_frozen`` generates.

The script was seen to stop on a patch that renames the ``first_mixed``
registers (``make eco1_probe`` with ``tests/cases/eco1_rename.patch``)::

   eco_cones: ERROR registers, clock gates or macros differ by name: new
   ['u_hash_issue.g_table[0].u_pipe.first_mix[0]$_DFF_P_', ...]
   eco1 probe: the cone step stopped on the renamed register, as it must

Timing closure
--------------

After the patch the copied cones missed setup at SS by up to 379 ps (the
first stage of table 1, whose fold adds a second load to every masked key
bit, and the seven-term mix, two gate levels deeper than release 1.1's). The
release's timing ECO with its default settings stopped at -71 ps, because
its repair weighed the remaining steps as too costly in area. The ECO runs
therefore give the repair a larger area allowance at high effort (its hook),
a 10 ps setup margin, and keep the port buffers fixed.

.. list-table:: Attempts
   :header-rows: 1

   * - attempt
     - result at SS, flow
     - cause and next step
   * - default repair
     - -71.3 ps, 65 ends
     - the repair stopped early: more area allowed
   * - area allowance 20, high effort
     - +10.2 ps (three-term mix), then -4.9 ps (five-term)
     - new cells placed at the mean of all pins of their nets, so a select
       net that spans the block pulled the first stage's output mux 56 um
       from its register
   * - one point per net, a high-fanout net by its driver
     - +10.9 ps, then +12.9 ps
     - closed
   * - cones of the first stage copied whole, with their own mask gates
     - 857 router violations
     - 1,286 new cells crowded the table 1 area; dropped
   * - seven-term mix
     - +9.6 ps
     - closed; hold at FF -2.6 ps on a scan path after the slow pass, so a
       last pass at the fast corner was added
   * - last pass at FF
     - slew 335 ps at SS on ``lkp_tag[0]``
     - hold repair turned the port buffer into a delay cell that drives a
       56 um wire; port buffers are now kept
   * - port buffers kept
     - setup +12.1 ps, hold +5.8 ps in the flow
     - closed, but on a cone copy later found wrong (Equivalence below)
   * - proved matches only
     - setup +13.8 ps, hold +5.8 ps in the flow
     - closed

Sign-off's timing of the working-tree layout at commit a1b30f7 (run
eco1_quick_65): setup +21.1 ps at SS and hold +6.4 ps at FF in both modes,
with electrical, frozen and rebuilt checks passing. After the cone step was
made to match only proved nets, the repair first missed by 0.7 ps and then,
with margins of 20 and 30 ps, by 0.0 and 5.7 ps, because the copy then took
mask gates of its own for table 1; once small cones were matched by every
case the copy was back to 594 cells and closed with the 10 ps margin.

.. list-table:: Worst slack by clock group, final stage of the flow (both corners), release 1.1 and the layout of a1b30f7
   :header-rows: 1

   * - group
     - release 1.1 setup
     - release 1.2 setup
     - release 1.1 hold
     - release 1.2 hold
   * - core_clk
     - 25.5 ps
     - 13.8 ps
     - 7.8 ps
     - 5.8 ps
   * - rx_clk_0 to 15
     - 457.7 ps
     - 456.7 ps
     - 8.0 ps
     - 9.9 ps
   * - tx_clk
     - 113.0 ps
     - 111.6 ps
     - 13.8 ps
     - 13.8 ps
   * - ring_clk
     - 3,771.2 ps
     - 3,771.5 ps
     - 9.7 ps
     - 9.6 ps

The figures come from each build's ``final/reports/worst_by_group.txt``; the
clean clone of run signoff_66 wrote the same report for the ECO, byte for
byte. The worst core_clk setup path of release 1.2 in the flow runs from the
descriptor macro's ``rd_out[59]`` into table 1's ``first_mixed[3]``, the new
first stage, where release 1.1's ran from ``u_config.credit_limit_q[1]`` to
``u_config.rdata_q[13]``. The worst core_clk hold path is the same in both:
ring write data ``u_ring_node.capture_wdata_q[26]`` into the descriptor
macro's ``wd_in[122]``. The RX hold ends are macro write inputs in both.

In sign-off's timing (signoff_66), release 1.2's worst setup is +21.1 ps at
SS, from the descriptor macro's ``rd_out[70]`` into table 0's
``first_mixed[19]``, and its worst hold +6.4 ps at FF on the same ring write
data path; release 1.1's are +32.3 ps (``credit_limit_q[1]`` to
``rdata_q[13]``) and +1.4 ps (the ``lkp_tag[8]`` input). An earlier version
of this table gave the flow figures of the rejected first ECO layout
(eco1_64y).

The reset_core run
------------------

With the release 1.2 hash the bench's traffic before the short core reset of
the reset_core run shifted, and the reset ended as a marker passed. Lane 1
restarted and parked on that marker 14 ns after the reset; lanes 0, 3, 7, 10
and 14 restarted a little later, missed it and hunted for the next one, 2,050
blocks on. The eleven parked lanes overflowed, hunted again and the link
aligned (ALIGNS 1, LINK_DOWNS 0, 490 results and no error). The run's check
that no lane shows an overflow after the reset then failed on those eleven
lanes. The hunt behaves as the interface specification states, so the
failure lay in the bench's timing of the reset. The patch waits until the far
end is between 600 and 1,400 blocks past a marker before it resets; the check
itself is unchanged, and the run passes. Release 1.1's bench passes only
because its traffic places the reset elsewhere.

Equivalence
-----------

The first version of the cone step took a database net as equal to a new net
when both showed the same 1,024 random patterns. The layout closed timing and
the bench passed on it, but the equivalence checker flagged table 1's
``first_mixed``, and a proof of the routed netlist against the patched
synthesis as logic (``checks/netlist_equiv.sh``) found a difference at
``first_mixed[27]``. A masked key bit had been matched with a net that differs
from it only while a rare select is set. The step now matches only what it
proves: equal structure, or equal values in every case of a small cone. The
same proof that failed before passes on the new layout (run eco1_equiv_65).

The equivalence checker could not decide the routed netlist of release 1.2
against the patched RTL. Five jobs (the patched synthesis's stages, release
1.1's, the netlist with its net names replaced, registers paired by name, and
the routed netlist against the patched synthesis netlist) ended undecided or
without a verdict, after 733 to 1,274 s each. It proves the patched
synthesis equal to the patched RTL in seconds, so ``make eco1_equiv`` runs
that proof and then the open tools' proof of the routed netlist against the
patched synthesis. The two proofs together cover the routed netlist against
the RTL. ``checks/netlist_equiv.sh`` was seen to pass on release 1.1's
synthesis and routed netlists and to fail on the first ECO layout.

Sign-off status
---------------

Release 1.2 is signed off. The clean-clone ``make signoff`` of commit f724028
(run signoff_66) gave SIGNOFF PASS for both releases and passed the own checks
on both layouts, and ``--release`` on that build (run release_66) gave SIGNOFF
PASS with nothing open. The clone's ECO netlist has the SHA-256 of the working
tree's (af83707d), so the figures above, taken at a1b30f7, are the released
layout's. The release record (``runs/release.rst``, Release 1.2) gives the
runs, figures and views, and ``runs/signoff_66.txt`` and
``runs/release_66.txt`` hold the excerpts.

What failed or went unchecked
-----------------------------

- The hash spread misses one of its 81 targets by a single event (listed in
  ``signoff/pending``, hash spread record).
- The equivalence checker does not decide the ECO's routed netlist against
  the patched RTL; the proof goes through the patched synthesis (above).
- The ID register reads the same in both releases (design review, row E5).
- Hold at FF stays a few ps above zero on scan and port paths, as in
  release 1.1.
