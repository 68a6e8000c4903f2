ECO 1: a bucket address of its own for each table
==================================================

Release 1.1 folds the masked key into one 32-bit word for all candidate tables
of a pass, XORs each table's seed into that word and mixes it with a step
that is linear apart from two AND terms. Under prefix masks two keys that
share a bucket in table 0 then share it in table 1 about four times as often
as independent hashes would, and in all three tables 3 to 160 times as often
(hash spread record). A rule that finds its bucket full in table 0 thus often
meets the same neighbours in the next table. ECO 1 gives every table a fold of
its own and a stronger keyed mix, and is released as 1.2. Release 1.1 stays
the released design and keeps its function.

New bucket address
------------------

For table t of a pass, with descriptor mask M, the table's seed S, base B and
size code N:

#. ``k = key & M``, split into words ``w0`` to ``w4`` (``w0`` is bits 31 to 0).
#. ``x = rotl(w0, R[t][0]) ^ rotl(w1, R[t][1]) ^ rotl(w2, R[t][2]) ^ rotl(w3, R[t][3]) ^ rotl(w4, R[t][4]) ^ S ^ C[t]``
#. ``y = x ^ (~rotl(x, 5) & rotl(x, 11))``
#. ``h = y ^ rotl(y, 2) ^ rotl(y, 8) ^ rotl(y, 12) ^ rotl(y, 18) ^ rotl(y, 24) ^ rotl(y, 26)``
#. ``address = (B + (h & ((1 << N) - 1))) mod 2^32``

.. list-table:: Fold rotations R[t] and seed constants C[t]
   :header-rows: 1

   * - table
     - w0
     - w1
     - w2
     - w3
     - w4
     - C[t]
   * - 0
     - 0
     - 7
     - 13
     - 19
     - 25
     - 0x00000000
   * - 1
     - 18
     - 8
     - 27
     - 15
     - 30
     - 0x6A09E667
   * - 2
     - 6
     - 0
     - 26
     - 18
     - 13
     - 0xBB67AE85

Table 0 keeps the fold of release 1.1, so its first stage is unchanged. The
rotations of tables 1 and 2 were chosen so that, for every pair of words i
and j, the difference of their rotations differs between every two tables by
at least 4 bits. Two keys whose masked words differ only in words i and j
then share a fold in two tables only when the difference in word i repeats
under a rotation of that distance (a repeated nibble, for example).

Steps 3 and 4 commute with a rotation. A seed of all zeros or all ones in
every table would then make each table's hash a rotation of table 0's for a
mask that keeps one word, so tables 1 and 2 XOR a constant without rotational
symmetry into the seed. The constant costs no logic.

Step 3 is quadratic, so for a given pair of keys the probability over the
seeds that they share a bucket is 0 or a power of one half. For keys one bit
apart the fold difference is one bit, step 3 turns it into one of four
differences, and step 4 spreads each of them over at least one of the low 6
bits of h. So no two keys one bit apart share a bucket of a table with 64
buckets or more. With a step 4 of three terms this fails at every size
(design review, row E1). Five terms, the first fix, still left keys one bit
apart sharing buckets at 64 and 128 buckets, because five taps on 32 bits
leave a gap of seven, and keys two bits apart shared buckets in two tables up
to 132 times as often as independent hashes at 1,024 buckets. Seven taps keep
every gap at six or less. Over every key pair two bits apart within one word,
the seven-term step 4 gives at most 1.3 times independent hashes in two tables
at 64 to 1,024 buckets. Step 4 has an odd number of terms and full rank, so it
loses no bit. Step 3 is not a permutation (about half of all 32-bit values
are reached), which shows only as full-width collisions. Release 1.1's step
``h = y ^ rotl(y, 16)`` has rank 16, so its upper half equals its lower half
and a table of N = 17 or more reaches only 2^16 buckets. Release 1.2 removes
that limit.

Targets
-------

Measured by the hash spread script on its key file, the three pass masks and
64, 256 and 1,024 buckets, over at least 20 seed draws against a keyed
BLAKE2b baseline over the same draws:

- For 2 and 3 tables, wherever the baseline averages at least 5 pairs that
  share a bucket in every candidate table, the design's average is at most
  1.25 times the baseline's. Where it averages fewer, the design's average is
  at most the baseline's largest single draw.
- Each table's load standard deviation lies within 5% of the baseline's.
- The script first checks every address against the patched reference model
  in the simulator.

Pipeline and registers
----------------------

The hash keeps its three stages and its latency, and every register keeps its
name and width.

.. list-table::
   :header-rows: 1

   * - register (each table's ``hash_pipe``)
     - release 1.1
     - release 1.2
   * - ``next_mixed``, ``first_mixed``
     - shared fold XOR seed
     - the table's own fold XOR seed (table 0 unchanged)
   * - ``second_offset``
     - old mix, masked by size
     - new mix, masked by size
   * - ``address``
     - base plus offset
     - unchanged

The fold moves from ``hash_issue`` into each ``hash_pipe``, which gets its
table number as a parameter. No unit outside ``hash_issue`` changes.

Timing at SS
------------

On the release 1.1 layout the worst paths at SS into the hash registers have
these slacks: ``first_mixed`` +27.3 ps (descriptor macro read, mask and fold),
``next_mixed`` +50.2 ps, ``second_offset`` +71.3 ps and ``address`` +39.9 ps.
The first stage keeps its depth, six terms per bit, with other wires for
tables 1 and 2, but table 1's fold adds a second load to every masked key
bit. Each output bit of the second stage now depends on 21 bits of x (8 in
release 1.1), which takes at least five levels of two-input gates and six
with the size mask, two levels more than release 1.1. Each ``first_mixed`` bit
drives 21 terms of steps 3 and 4 together, against 8. Both stages are
therefore expected to miss timing once copied into the routed database, and
the ECO's timing stage must close them there by sizing, buffering and
rebuilding the copied logic. The ECO record gives the slack per stage before
and after that repair.

The ECO
-------

The RTL, testbench and reference model of release 1.1 are frozen. The change
is a patch that the build applies to a copy. The patched RTL is synthesized
with the release's script. On release 1.1's routed database, before fill, the
ECO then:

#. finds the registers whose next-state function differs between the two
   synthesized netlists;
#. copies their fan-in cones from the new netlist into the database, up to
   register outputs, macro outputs and ports, which keep their names, or to a
   net of the database whose cone has the same structure;
#. removes the gates that no longer drive anything;
#. places the new cells in the gaps with every other cell locked, and routes
   the touched nets incrementally;
#. runs the release's timing ECO stages, fill and the GDS.

Release 1.1 has no spare cells, so this is a base-layer ECO. The ECO stops
with an error when a register, macro pin or port of a copied cone has no
counterpart in the database, or when a changed register is not in the hash
pipes.

Verification
------------

- The testbench and reference model of release 1.1, with the model's bucket
  address and its hand-worked hash cases changed by the patch (one case for
  each table), run on the patched RTL at TABLES 1, 2 and 3 and on the ECO's
  routed netlist.
- The patch also moves the short core reset of the reset_core run to a point
  between markers. With the release 1.2 hash the traffic before it shifted,
  and the reset ended as a marker passed. Lanes that restarted first parked on
  that marker, the others waited for the next one, and the parked lanes
  overflowed while the link aligned, as the hunt intends (the interface
  specification, Link up, link down and drain). The run's check that no lane
  shows an overflow after the reset then failed on eleven lanes, though every
  result was right. The check is unchanged. Release 1.1's bench passes only
  because its traffic puts the reset elsewhere.
- The hash spread script checks every address against the patched model,
  then compares release 1.1, release 1.2 and a keyed BLAKE2b baseline over
  the same seed draws.
- The equivalence checker proves the patched synthesis equal to the patched
  RTL, and the ECO's routed netlist is proved equal to the patched synthesis
  at every register, clock gate, macro and output port.
- Sign-off runs on the ECO's layout with the locked limits of release 1.1 and
  a frozen table whose start is release 1.1's routed database.
- The interface specification gives the release 1.2 function and says that
  release 1.1 computes the old one.

The ID register reads 0x0A7C01nn in both releases, because the ECO may change
only the hash and issue unit. Software that places rules must learn the
release from the part's documentation, not from the block.
