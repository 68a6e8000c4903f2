Hash spread on 5-tuple keys
===========================

The bucket address folds the masked key into one 32-bit word, then XORs the
table's seed into it and mixes (interface specification, Bucket address). The
fold is the same for every table of a pass, so two keys with equal folds share
a bucket in every candidate table, whatever the seeds. We measured how far
this matters for structured ACL keys.

.. code-block:: sh

   python3 tests/cases/hash_keys.py tests/cases/hash_keys.txt
   make hash_spread

The key file holds 4,000 distinct 5-tuples: sources in 200 /24 subnets of 20
/16 networks, destinations among 300 hosts in 40 /24 subnets, random source
ports, ten service ports, TCP or UDP. Three pass masks are applied, and keys
that become equal under a mask count once, as one entry of that pass's table.
Seeds are random, one per pass and table. The script computes the addresses
in Python with the model's steps, and first checks every one of them against
``bucket_address`` of the reference model, run in the simulator on the same
queries (27,657 of 27,657 equal). The baseline is a keyed BLAKE2b hash per
table, which is independent between tables.

Bucket loads
------------

At 1,024 buckets a table, per table, design hash against the baseline:

.. list-table::
   :header-rows: 1

   * - pass mask
     - keys
     - max/mean, design
     - std, design
     - max/mean, baseline
     - std, baseline
   * - exact 5-tuple
     - 4,000
     - 3.33, 3.07, 3.33
     - 2.02, 1.97, 2.05
     - 2.82, 2.82, 2.82
     - 1.97, 1.94, 1.96
   * - src /24, dst /32, dst port, protocol
     - 3,988
     - 2.82, 2.82, 2.57
     - 2.02, 1.99, 1.90
     - 2.82, 2.82, 2.82
     - 1.99, 1.96, 1.95
   * - src /16, dst /24, protocol
     - 1,231
     - 5.82, 5.82, 4.16
     - 1.07, 1.08, 1.08
     - 4.99, 4.16, 4.16
     - 1.08, 1.07, 1.08

A binomial load has a standard deviation of 1.97 at a mean of 3.91, so each
table on its own spreads the keys as a random hash does. The maxima differ by
one or two keys, within the scatter of a single draw. At 64 buckets the
picture is the same (std 7.1 to 8.8 against 7.3 to 8.3 at a mean of about 62).

Buckets shared in every table
-----------------------------

Pairs of keys that share a bucket in each of tables 0 and 1 (TABLES = 2), and
in each of tables 0 to 2 (TABLES = 3), against the product of the per-table
sharing rates that independent hashes would give:

.. list-table::
   :header-rows: 1

   * - pass mask
     - buckets
     - 2 tables, seen / product
     - 3 tables, seen / product
     - baseline, 2 and 3 tables
   * - exact 5-tuple
     - 256
     - 126 / 121.2
     - 0 / 0.48
     - 131 / 121.7, 0 / 0.48
   * - src /24, dst /32, dst port, protocol
     - 256
     - 521 / 123.0
     - 6 / 0.48
     - 119 / 120.0, 1 / 0.46
   * - src /16, dst /24, protocol
     - 256
     - 43 / 11.1
     - 7 / 0.04
     - 10 / 11.4, 0 / 0.04
   * - src /24, dst /32, dst port, protocol
     - 64
     - 7,983 / 1,955.9
     - 105 / 30.5
     - 1,932 / 1,945.7, 32 / 30.3
   * - src /16, dst /24, protocol
     - 64
     - 778 / 181.1
     - 107 / 2.8
     - 189 / 184.5, 0 / 2.9
   * - src /24, dst /32, dst port, protocol
     - 1,024
     - 28 / 7.7
     - 1 / 0.01
     - 12 / 7.6, 0 / 0.01

With exact keys the design hash behaves like independent hashes. With prefix
masks, a pair that shares a bucket in one table shares it in the next about
four times as often as independent hashes allow, and in all three tables 3 to
160 times as often. One pair of the /24 pass has equal folds and so shares a
bucket in every table at every size.

Cause
-----

The fold is linear, and the mixing step is linear apart from one AND term. For
two keys whose folds differ by d, the bucket difference is a fixed linear
function of d, plus the AND term, and only that term depends on the seed,
through the bits of the folded key at the positions that d selects. When the
masked keys share most of their bits, d is sparse or repeats among pairs, the
seed moves few bucket bits, and a collision in one table largely decides the
others. Keys that differ only in masked-off bits are one key and are not
counted here.

This is a weakness of the hash, not a fault at the ports: every table spreads
its keys well, and the result is still exact. It does reduce what a second or
third candidate table is worth to software that places a rule where its
bucket has room, because a rule that finds its bucket full in table 0 often
finds the same neighbours in table 1. A fix would give each table a fold of
its own, for example other rotations per table. That changes the RTL and the
interface specification and was not done.

Not checked: one key set and one set of seeds, a single draw of the baseline,
and no model of the software that places rules.
