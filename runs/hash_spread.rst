Hash spread on 5-tuple keys
===========================

In release 1.1 the bucket address folds the masked key into one 32-bit word
for every candidate table of a pass, XORs the table's seed into it and mixes
(interface specification, Bucket address). Release 1.2 gives each table a fold
of its own, XORs a constant C[t] of its own into the seed (0x00000000,
0x6A09E667 and 0xBB67AE85 for tables 0 to 2) and ends with the seven-term
step ``h = y ^ rotl(y, 2) ^ rotl(y, 8) ^ rotl(y, 12) ^ rotl(y, 18) ^ rotl(y,
24) ^ rotl(y, 26)`` (ECO 1 plan, New bucket address). We measured, for
structured ACL keys, how often two keys share a bucket in every candidate
table and how evenly each table is loaded, for both hashes against independent
hashes over the same seed draws. We also worked out exactly, for every seed,
which keys one bit apart can share a bucket, and measured the hashes at the
fixed seeds 0 and 0xFFFFFFFF.

The plan's first fix ended with the five-term step ``h = y ^ rotl(y, 8) ^
rotl(y, 14) ^ rotl(y, 20) ^ rotl(y, 28)``. We measured it in the previous
version of this record. Keys one bit apart could still share a bucket at 64
and 128 buckets (60 and 30 of the 480 key bit and table combinations), because
five taps on 32 bits leave a gap of seven bits. It was replaced by the
seven-term step, and every release 1.2 figure below is of the seven-term
function unless it is marked otherwise.

.. code-block:: sh

   python3 tests/cases/hash_keys.py tests/cases/hash_keys.txt
   make hash_spread HASH_RELEASE=1.2
   make hash_spread HASH_RELEASE=1.1

Method
------

The key file holds 4,000 distinct 5-tuples: sources in 200 /24 subnets of 20
/16 networks, destinations among 300 hosts in 40 /24 subnets, random source
ports, ten service ports, TCP or UDP. Word 4 of every key is zero. Three pass
masks are applied, and keys that become equal under a mask count once, as one
entry of that pass's table (4,000, 3,988 and 1,231 keys).

- Seeds come in 200 draws from a fixed random generator (seed 7). Each draw
  has one 32-bit seed per pass and table, and both releases use the same
  draws. Two fixed draws follow, with every seed 0x00000000 and with every
  seed 0xFFFFFFFF. They are reported apart and never enter an average.
- The baseline is a keyed BLAKE2b hash per table over the 200 random draws.
  Its key is the draw's seed for that pass and table followed by the table
  number, so it is independent between tables and between draws.
- The script computes every design address in Python from one description
  of each release's steps. Before any figure, it writes each address as a
  query for ``bucket_address`` of the release's reference model (the patched
  copy for release 1.2), with the table number and its seed in descriptor
  bits 160 + 32t. One query file goes through one simulator run, and every
  address must be equal. Each run checked 16,860,142 addresses: the 202
  draws of 3 passes and 3 tables at size codes 6, 8 and 10, and the 100,000
  one-bit samples below with a full mask.
- Shared pairs are the pairs of keys that share a bucket in each of tables 0
  and 1 (TABLES = 2), or in each of tables 0 to 2 (TABLES = 3), counted per
  draw and averaged over the draws.
- Load standard deviation is taken per table over all buckets and averaged
  over the draws.

Targets, for every mask and for 64, 256 and 1,024 buckets unless stated:

- Shared pairs, 2 and 3 tables. Where the baseline averages at least 5, the
  design's average must be at most 1.25 times the baseline's. Where it
  averages fewer, the design's average must be at most the baseline's
  largest single draw.
- Load standard deviation of each table within 5% of the baseline's for the
  same table.
- No two keys one bit apart share a bucket in any table at size codes 6 to
  16, for any seed (11 targets, one per size code).
- Each one-bit sample rate within 5 standard deviations of the exact
  probability, which for a probability of 0 or 1 means equal (5 targets).
- Each fixed-seed draw at most 4 times the baseline's random-draw average of
  shared pairs, judged only where that average is at least 5 (20 targets).
  The other fixed-seed figures are reported without a verdict.

This gives 81 targets per release.

Shared pairs
------------

Average shared pairs over the 200 random draws, from
``build/hash/release_1.1.txt`` and ``build/hash/release_1.2.txt``:

.. list-table::
   :header-rows: 1

   * - pass mask
     - buckets
     - tables
     - release 1.1
     - release 1.2
     - baseline
     - baseline, largest draw
   * - exact 5-tuple
     - 64
     - 2
     - 3,398.1
     - 1,955.8
     - 1,948.8
     - 2,053
   * - exact 5-tuple
     - 64
     - 3
     - 139.4
     - 30.8
     - 30.4
     - 46
   * - exact 5-tuple
     - 256
     - 2
     - 244.0
     - 120.2
     - 121.3
     - 147
   * - exact 5-tuple
     - 256
     - 3
     - 4.225
     - 0.400
     - 0.430
     - 4
   * - exact 5-tuple
     - 1,024
     - 2
     - 19.9
     - 7.585
     - 7.675
     - 17
   * - exact 5-tuple
     - 1,024
     - 3
     - 0.170
     - 0.010
     - 0.000
     - 0
   * - src /24, dst /32, dst port, protocol
     - 64
     - 2
     - 3,263.4
     - 1,939.4
     - 1,939.5
     - 2,046
   * - src /24, dst /32, dst port, protocol
     - 64
     - 3
     - 140.9
     - 30.2
     - 31.3
     - 47
   * - src /24, dst /32, dst port, protocol
     - 256
     - 2
     - 273.5
     - 122.2
     - 122.8
     - 149
   * - src /24, dst /32, dst port, protocol
     - 256
     - 3
     - 7.270
     - 0.360
     - 0.415
     - 3
   * - src /24, dst /32, dst port, protocol
     - 1,024
     - 2
     - 22.9
     - 7.650
     - 7.420
     - 18
   * - src /24, dst /32, dst port, protocol
     - 1,024
     - 3
     - 1.330
     - 0.000
     - 0.005
     - 1
   * - src /16, dst /24, protocol
     - 64
     - 2
     - 541.8
     - 184.2
     - 184.9
     - 236
   * - src /16, dst /24, protocol
     - 64
     - 3
     - 61.0
     - 3.120
     - 3.035
     - 8
   * - src /16, dst /24, protocol
     - 256
     - 2
     - 42.5
     - 11.3
     - 11.7
     - 22
   * - src /16, dst /24, protocol
     - 256
     - 3
     - 2.415
     - 0.040
     - 0.025
     - 1
   * - src /16, dst /24, protocol
     - 1,024
     - 2
     - 3.710
     - 0.630
     - 0.700
     - 3
   * - src /16, dst /24, protocol
     - 1,024
     - 3
     - 0.065
     - 0.000
     - 0.000
     - 0

Release 1.1 gives 1.7 to 5.3 times the baseline's shared pairs with two
tables, and with three tables 4.5 to 20 times at 64 buckets and more at the
larger sizes. The /24 pass has one pair with equal folds, which shares a
bucket in every table in every draw. Release 1.2 has no pair with equal folds
in every table in any pass. Wherever the baseline averages 5 or more, release
1.2's averages lie between 0.96 and 1.03 times the baseline's. Release 1.2
misses one target, on the exact pass at 1,024 buckets with three tables
(0.010 against a baseline that shows 0 in every draw), and it is set out
under Verdicts.

Bucket loads
------------

Load standard deviation averaged over the draws, as the range over tables 0 to
2, with the largest deviation of a table from the baseline's:

.. list-table::
   :header-rows: 1

   * - pass mask
     - buckets
     - release 1.1
     - release 1.2
     - baseline
     - largest deviation, 1.1 / 1.2
   * - exact 5-tuple
     - 64
     - 7.90 to 7.94
     - 7.77 to 7.96
     - 7.75 to 7.83
     - 2.2% / 2.5%
   * - exact 5-tuple
     - 256
     - 3.96 to 3.97
     - 3.93 to 3.94
     - 3.93 to 3.95
     - 0.7% / 0.2%
   * - exact 5-tuple
     - 1,024
     - 1.98
     - 1.97 to 1.98
     - 1.97
     - 0.3% / 0.3%
   * - src /24, dst /32, dst port, protocol
     - 64
     - 7.93 to 8.00
     - 7.78 to 7.84
     - 7.84 to 7.89
     - 1.4% / 0.8%
   * - src /24, dst /32, dst port, protocol
     - 256
     - 3.93 to 3.95
     - 3.93 to 3.94
     - 3.95 to 3.96
     - 0.7% / 0.7%
   * - src /24, dst /32, dst port, protocol
     - 1,024
     - 1.97 to 1.98
     - 1.97
     - 1.97
     - 0.2% / 0.2%
   * - src /16, dst /24, protocol
     - 64
     - 4.16 to 4.25
     - 4.28 to 4.34
     - 4.28 to 4.34
     - 3.7% / 1.6%
   * - src /16, dst /24, protocol
     - 256
     - 2.13 to 2.14
     - 2.18 to 2.19
     - 2.18 to 2.19
     - 2.3% / 0.7%
   * - src /16, dst /24, protocol
     - 1,024
     - 1.09
     - 1.10
     - 1.10
     - 0.7% / 0.1%

Both hashes spread each table on its own as a random hash does. Release 1.2
comes closest to a limit on the exact pass at 64 buckets, where table 2 lies
2.5% above the baseline (7.965 against 7.774, limit 5%).

Keys one bit apart
------------------

Every key bit enters the fold once, so two masked keys one bit apart differ
in exactly one bit j of x, at the key bit's position plus the table's
rotation of its word. Step 3 maps that difference to a difference of y made
of two parts:

- the image of bit j under the linear terms of step 3, fixed for every x;
- for every AND term that has bit j as a factor, its output bit, which flips
  exactly when the term's other factor is 1. That factor is one other bit of
  x.

The seed is XORed into x, so x is uniform over the seeds and every
assignment of those other bits is equally likely. For release 1.2 (``y = x ^
(~rotl(x, 5) & rotl(x, 11))``) bit j enters the AND terms of output bits j + 5
and j + 11, and the difference is ``e_j ^ c5*e_{j+5} ^ c11*e_{j+11}``, where c5
is bit j - 6 of x and c11 is the inverse of bit j + 6. For release 1.1 (``y =
x ^ rotl(x, 9) ^ (rotl(x, 3) & rotl(x, 22))``) it is ``e_j ^ e_{j+9} ^
c3*e_{j+3} ^ c22*e_{j+22}``, where c3 is bit j + 13 and c22 is bit j + 19.
Indices are taken mod 32. Each of the four differences has probability 1/4.
Step 4 is linear, so the pair shares a bucket at size code N exactly when the
step 4 image of its difference has its low N bits zero. The script derives
the differences from the step 3 terms of each release, counts those whose
image clears the low N bits, and does so for all 160 key bits and the three
tables' rotations (480 combinations per size code).

Combinations that can share a bucket, with their probability over the seed,
and the mean over the 160 key bits in tables 0 and 1 against independent
hashes. The five-term column is from the previous version of this record,
with the same script, key file and draws:

.. list-table::
   :header-rows: 1

   * - size code
     - release 1.1
     - release 1.2
     - release 1.2, five-term step 4 (replaced)
     - mean, tables 0 and 1, 1.1 / 1.2
   * - 6
     - 120 (90 at 1/4, 30 at 1)
     - none
     - 60 (15 at 1/4, 45 at 1/2)
     - 304 / 0
   * - 7
     - 60 (at 1/4)
     - none
     - 30 (15 at 1/4, 15 at 1/2)
     - 128 / 0
   * - 8
     - 30 (at 1/4)
     - none
     - none
     - 256 / 0
   * - 9 to 16
     - none
     - none
     - none
     - 0 / 0

Release 1.2 now meets the target at every size code from 6 to 16, for every
seed and every key bit in every table:

.. code-block:: text

   PASS one-bit pairs, size code 6: 0 of 480 key bit and table combinations can share a bucket
   PASS one-bit pairs, size code 7: 0 of 480 key bit and table combinations can share a bucket
   PASS one-bit pairs, size code 8: 0 of 480 key bit and table combinations can share a bucket
   PASS one-bit pairs, size code 9: 0 of 480 key bit and table combinations can share a bucket
   PASS one-bit pairs, size code 10: 0 of 480 key bit and table combinations can share a bucket
   PASS one-bit pairs, size code 11: 0 of 480 key bit and table combinations can share a bucket
   PASS one-bit pairs, size code 12: 0 of 480 key bit and table combinations can share a bucket
   PASS one-bit pairs, size code 13: 0 of 480 key bit and table combinations can share a bucket
   PASS one-bit pairs, size code 14: 0 of 480 key bit and table combinations can share a bucket
   PASS one-bit pairs, size code 15: 0 of 480 key bit and table combinations can share a bucket
   PASS one-bit pairs, size code 16: 0 of 480 key bit and table combinations can share a bucket

The seven taps {0, 2, 8, 12, 18, 24, 26} are never more than six positions
apart, so the image of ``e_j`` alone has a set bit among any six consecutive
bits, the low six included. The other three differences can cancel taps, and
the script finds that none of them clears the low 6 bits either. Below the
target's range, keys one bit apart can still share a bucket. At 16 buckets
(size code 4) the sample below shares at a rate of 0.4997 against an exact
0.5.

Release 1.1 misses the target at size codes 6, 7 and 8. At size code 6, 30
combinations share a bucket for every seed, and since its tables share one
fold, the same key bits are affected in every table. Against independent
hashes that is 17,152, 4,096 and 16,384 times as often in all three tables at
size codes 6, 7 and 8. The key file holds 12 pairs one bit apart, all in the
/24 pass (key bits 8, 10, 11, 13, 14, 34 and 38), so the spread figures show
little of this.

The samples check the derivation against the hashes themselves. For each of
the size codes 4, 6, 7, 8 and 16, the script takes the key bit and table with
the highest exact probability (drawn at random among ties), then 10,000 random
160-bit keys and random seeds, flips the bit and counts the pairs that share a
bucket. Every address of the samples went through the model. Release 1.2:

.. code-block:: text

   PASS one-bit sample, key bit 37, table 2, size code 4: 4,997 of 10,000 share, rate 0.4997, exact 0.5, within 0.4750 to 0.5250
   PASS one-bit sample, key bit 133, table 2, size code 6: 0 of 10,000 share, rate 0.0000, exact 0, within 0.0000 to 0.0000
   PASS one-bit sample, key bit 25, table 0, size code 7: 0 of 10,000 share, rate 0.0000, exact 0, within 0.0000 to 0.0000
   PASS one-bit sample, key bit 51, table 0, size code 8: 0 of 10,000 share, rate 0.0000, exact 0, within 0.0000 to 0.0000
   PASS one-bit sample, key bit 159, table 1, size code 16: 0 of 10,000 share, rate 0.0000, exact 0, within 0.0000 to 0.0000

Where the derivation gives 0, the samples show no shared pair, against about
156, 78, 39 and 0.2 in 10,000 for independent hashes at size codes 6, 7, 8
and 16. Release 1.1 gives rates of 1, 1, 0.2547, 0.2520 and 0 against exact
probabilities of 1, 1, 0.25, 0.25 and 0 (key bits 140, 141, 31, 56 and 159).

A copy of the script with the plan's original three-term step 4 ``y ^
rotl(y, 9) ^ rotl(y, 16)`` (Probes below) reproduces the figures of the design
review, row E1, at 256 buckets: 26.0, 793.6 and 14,745.6 times independent
hashes in one, two and three tables.

Fixed seeds
-----------

Pairs sharing a bucket in every table with every seed 0x00000000 and with
every seed 0xFFFFFFFF, against the baseline's average over the 200 random
draws:

.. list-table::
   :header-rows: 1

   * - pass mask
     - buckets
     - tables
     - baseline average
     - release 1.1, 0 / all ones
     - release 1.2, 0 / all ones
   * - exact 5-tuple
     - 64
     - 2
     - 1,948.8
     - 124,854 / 124,864
     - 1,949 / 1,959
   * - exact 5-tuple
     - 64
     - 3
     - 30.4
     - 124,854 / 124,864
     - 34 / 28
   * - exact 5-tuple
     - 256
     - 2
     - 121.3
     - 31,175 / 31,062
     - 120 / 117
   * - exact 5-tuple
     - 256
     - 3
     - 0.430
     - 31,175 / 31,062
     - 0 / 0
   * - exact 5-tuple
     - 1,024
     - 2
     - 7.675
     - 7,882 / 7,670
     - 11 / 7
   * - exact 5-tuple
     - 1,024
     - 3
     - 0.000
     - 7,882 / 7,670
     - 0 / 0
   * - src /24, dst /32, dst port, protocol
     - 64
     - 2
     - 1,939.5
     - 124,801 / 123,690
     - 1,943 / 1,936
   * - src /24, dst /32, dst port, protocol
     - 64
     - 3
     - 31.3
     - 124,801 / 123,690
     - 24 / 25
   * - src /24, dst /32, dst port, protocol
     - 256
     - 2
     - 122.8
     - 31,360 / 31,005
     - 105 / 116
   * - src /24, dst /32, dst port, protocol
     - 256
     - 3
     - 0.415
     - 31,360 / 31,005
     - 0 / 0
   * - src /24, dst /32, dst port, protocol
     - 1,024
     - 2
     - 7.420
     - 7,734 / 7,758
     - 9 / 11
   * - src /24, dst /32, dst port, protocol
     - 1,024
     - 3
     - 0.005
     - 7,734 / 7,758
     - 0 / 0
   * - src /16, dst /24, protocol
     - 64
     - 2
     - 184.9
     - 11,612 / 11,866
     - 176 / 196
   * - src /16, dst /24, protocol
     - 64
     - 3
     - 3.035
     - 11,612 / 11,866
     - 1 / 5
   * - src /16, dst /24, protocol
     - 256
     - 2
     - 11.7
     - 2,919 / 2,905
     - 11 / 16
   * - src /16, dst /24, protocol
     - 256
     - 3
     - 0.025
     - 2,919 / 2,905
     - 0 / 0
   * - src /16, dst /24, protocol
     - 1,024
     - 2
     - 0.700
     - 782 / 713
     - 0 / 2
   * - src /16, dst /24, protocol
     - 1,024
     - 3
     - 0.000
     - 782 / 713
     - 0 / 0

In release 1.1 equal seeds make the tables equal, because they share one
fold, so every pair that shares a bucket in table 0 shares it in every table.
Its 20 judged points exceed the baseline average by 63 to 4,103 times. Release
1.2 stays between 0.77 and 1.48 times the baseline average at its 20 judged
points. Below an average of 5 its largest ratio is 2.86, on the /16 pass at
1,024 buckets with two tables (2 pairs with every seed all ones, against
0.70), and is not judged.

Step 4 rank
-----------

Release 1.1's step 4 ``y ^ rotl(y, 16)`` has rank 16 over GF(2), so the upper
half of h equals its lower half and a release 1.1 table of size code 17 or
more reaches only 2^16 buckets. Release 1.2's seven-term step 4 has rank 32.
From the release 1.1 and release 1.2 runs, in that order:

.. code-block:: text

   step 4 over GF(2): rank 16 of 32, rank of its low N bits for N = 16 to 20: 16, 16, 16, 16, 16, so a table of size code N reaches at most 2^rank buckets
   step 4 over GF(2): rank 32 of 32, rank of its low N bits for N = 16 to 20: 16, 17, 18, 19, 20, so a table of size code N reaches at most 2^rank buckets

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - targets met
     - release 1.1
     - release 1.2
   * - shared pairs (18)
     - 0
     - 17
   * - load standard deviation (27)
     - 27
     - 27
   * - keys one bit apart, exact (11)
     - 8
     - 11
   * - one-bit samples (5)
     - 5
     - 5
   * - fixed seeds (20)
     - 0
     - 20
   * - all (81)
     - 40
     - 80

Release 1.2 meets 80 of the 81 targets. Its failing verdict line and final
verdict:

.. code-block:: text

   FAIL shared pairs, exact 5-tuple, 1024 buckets, 3 tables: design 0.010, at most baseline largest draw, 0
   hash_spread: FAIL, 1 of 81 targets missed

Release 1.2 saw one pair sharing a bucket in all three tables in each of two
of the 200 draws (draws 112 and 135, counted from 0), which averages 0.010.
The baseline saw none in any draw, so the limit is 0. The expected count for a
pass of n keys is n(n - 1)/2 pairs times 2^-30 per draw at 1,024 buckets and
three tables, times 200 draws. The probability that the baseline's 200 draws
all show zero is taken as exp(-expected count). Both points of the run whose
baseline's largest draw is 0 are listed:

.. list-table::
   :header-rows: 1

   * - pass mask, 1,024 buckets, 3 tables
     - pairs
     - expected per draw
     - expected over 200 draws
     - baseline all zero, probability
     - release 1.1, pairs over 200 draws
     - release 1.2, pairs over 200 draws
   * - exact 5-tuple
     - 7,998,000
     - 0.0074
     - 1.49
     - 0.23
     - 34
     - 2 (missed)
   * - src /16, dst /24, protocol
     - 757,065
     - 0.00071
     - 0.14
     - 0.87
     - 13
     - 0 (met)

A scratch script that lists the pairs shows two different pairs, 44 and 34 key
bits apart, with fold differences of 14 to 18 bits in every table. The miss
stands as measured and is reported as a miss. We did not try other draws or
another generator seed. The five-term function of the previous version of this
record missed the same kind of target on the /16 pass (0.005 against 0) and
met it on the exact pass (0.000).

Release 1.1 meets 40 of the 81 targets. It misses all 18 shared-pair targets,
the one-bit targets at size codes 6, 7 and 8, and all 20 fixed-seed targets.
Its failing verdict lines and final verdict:

.. code-block:: text

   FAIL shared pairs, exact 5-tuple, 64 buckets, 2 tables: design 3398.085, at most 1.25 x baseline average, 2436.025
   FAIL fixed seed 00000000, exact 5-tuple, 64 buckets, 2 tables: design 124854, at most 4 x baseline average, 7795.280
   FAIL fixed seed ffffffff, exact 5-tuple, 64 buckets, 2 tables: design 124864, at most 4 x baseline average, 7795.280
   FAIL shared pairs, exact 5-tuple, 64 buckets, 3 tables: design 139.445, at most 1.25 x baseline average, 38.044
   FAIL fixed seed 00000000, exact 5-tuple, 64 buckets, 3 tables: design 124854, at most 4 x baseline average, 121.740
   FAIL fixed seed ffffffff, exact 5-tuple, 64 buckets, 3 tables: design 124864, at most 4 x baseline average, 121.740
   FAIL shared pairs, exact 5-tuple, 256 buckets, 2 tables: design 243.960, at most 1.25 x baseline average, 151.594
   FAIL fixed seed 00000000, exact 5-tuple, 256 buckets, 2 tables: design 31175, at most 4 x baseline average, 485.100
   FAIL fixed seed ffffffff, exact 5-tuple, 256 buckets, 2 tables: design 31062, at most 4 x baseline average, 485.100
   FAIL shared pairs, exact 5-tuple, 256 buckets, 3 tables: design 4.225, at most baseline largest draw, 4
   FAIL shared pairs, exact 5-tuple, 1024 buckets, 2 tables: design 19.925, at most 1.25 x baseline average, 9.594
   FAIL fixed seed 00000000, exact 5-tuple, 1024 buckets, 2 tables: design 7882, at most 4 x baseline average, 30.700
   FAIL fixed seed ffffffff, exact 5-tuple, 1024 buckets, 2 tables: design 7670, at most 4 x baseline average, 30.700
   FAIL shared pairs, exact 5-tuple, 1024 buckets, 3 tables: design 0.170, at most baseline largest draw, 0
   FAIL shared pairs, src /24, dst /32, dst port, protocol, 64 buckets, 2 tables: design 3263.380, at most 1.25 x baseline average, 2424.387
   FAIL fixed seed 00000000, src /24, dst /32, dst port, protocol, 64 buckets, 2 tables: design 124801, at most 4 x baseline average, 7758.040
   FAIL fixed seed ffffffff, src /24, dst /32, dst port, protocol, 64 buckets, 2 tables: design 123690, at most 4 x baseline average, 7758.040
   FAIL shared pairs, src /24, dst /32, dst port, protocol, 64 buckets, 3 tables: design 140.920, at most 1.25 x baseline average, 39.081
   FAIL fixed seed 00000000, src /24, dst /32, dst port, protocol, 64 buckets, 3 tables: design 124801, at most 4 x baseline average, 125.060
   FAIL fixed seed ffffffff, src /24, dst /32, dst port, protocol, 64 buckets, 3 tables: design 123690, at most 4 x baseline average, 125.060
   FAIL shared pairs, src /24, dst /32, dst port, protocol, 256 buckets, 2 tables: design 273.540, at most 1.25 x baseline average, 153.531
   FAIL fixed seed 00000000, src /24, dst /32, dst port, protocol, 256 buckets, 2 tables: design 31360, at most 4 x baseline average, 491.300
   FAIL fixed seed ffffffff, src /24, dst /32, dst port, protocol, 256 buckets, 2 tables: design 31005, at most 4 x baseline average, 491.300
   FAIL shared pairs, src /24, dst /32, dst port, protocol, 256 buckets, 3 tables: design 7.270, at most baseline largest draw, 3
   FAIL shared pairs, src /24, dst /32, dst port, protocol, 1024 buckets, 2 tables: design 22.915, at most 1.25 x baseline average, 9.275
   FAIL fixed seed 00000000, src /24, dst /32, dst port, protocol, 1024 buckets, 2 tables: design 7734, at most 4 x baseline average, 29.680
   FAIL fixed seed ffffffff, src /24, dst /32, dst port, protocol, 1024 buckets, 2 tables: design 7758, at most 4 x baseline average, 29.680
   FAIL shared pairs, src /24, dst /32, dst port, protocol, 1024 buckets, 3 tables: design 1.330, at most baseline largest draw, 1
   FAIL shared pairs, src /16, dst /24, protocol, 64 buckets, 2 tables: design 541.775, at most 1.25 x baseline average, 231.112
   FAIL fixed seed 00000000, src /16, dst /24, protocol, 64 buckets, 2 tables: design 11612, at most 4 x baseline average, 739.560
   FAIL fixed seed ffffffff, src /16, dst /24, protocol, 64 buckets, 2 tables: design 11866, at most 4 x baseline average, 739.560
   FAIL shared pairs, src /16, dst /24, protocol, 64 buckets, 3 tables: design 60.960, at most baseline largest draw, 8
   FAIL shared pairs, src /16, dst /24, protocol, 256 buckets, 2 tables: design 42.450, at most 1.25 x baseline average, 14.669
   FAIL fixed seed 00000000, src /16, dst /24, protocol, 256 buckets, 2 tables: design 2919, at most 4 x baseline average, 46.940
   FAIL fixed seed ffffffff, src /16, dst /24, protocol, 256 buckets, 2 tables: design 2905, at most 4 x baseline average, 46.940
   FAIL shared pairs, src /16, dst /24, protocol, 256 buckets, 3 tables: design 2.415, at most baseline largest draw, 1
   FAIL shared pairs, src /16, dst /24, protocol, 1024 buckets, 2 tables: design 3.710, at most baseline largest draw, 3
   FAIL shared pairs, src /16, dst /24, protocol, 1024 buckets, 3 tables: design 0.065, at most baseline largest draw, 0
   FAIL one-bit pairs, size code 6: 120 of 480 key bit and table combinations can share a bucket, probability over the seed 90 at 0.25, 30 at 1
   FAIL one-bit pairs, size code 7: 60 of 480 key bit and table combinations can share a bucket, probability over the seed 60 at 0.25
   FAIL one-bit pairs, size code 8: 30 of 480 key bit and table combinations can share a bucket, probability over the seed 30 at 0.25
   hash_spread: FAIL, 41 of 81 targets missed

Every passing verdict line of both runs has its figures in the tables above.

Cause in release 1.1
--------------------

The fold is shared by every table of a pass, and the mixing step is linear
apart from one AND term. For two keys whose folds differ by d, the bucket
difference in a table is a fixed linear function of d plus the AND term, and
only that term depends on the seed. Where two tables' seeds agree on the bits
that feed the AND terms of the address bits in use, the tables give nearly the
same bucket differences, and a pair that collides in one collides in the
other. When the masked keys share most of their bits, d is sparse or repeats
among pairs, so the effect is stronger under prefix masks. It is a weakness of
the hash, not a fault at the ports: the result stays exact, but a second or
third candidate table is worth less to software that places a rule where its
bucket has room. Release 1.2 removes it with a fold of its own per table, so
the fold difference of a pair is not the same in every table, and its seed
constants keep equal seeds from making the tables rotations of one another.

Runs
----

- ``make hash_spread HASH_RELEASE=1.2`` against the patched reference model
  (``make eco1_source`` builds it): 16,860,142 of 16,860,142 addresses
  equal, 10.8 s wall for the make target and 10.0 s in the script (query
  file 0.7 s, simulator 4.1 s, baseline 3.0 s), 681 MB peak memory.
- ``make hash_spread HASH_RELEASE=1.1`` against the release 1.1 reference
  model: 16,860,142 of 16,860,142 addresses equal, 10.6 s wall and 10.0 s in
  the script (query file 0.7 s, simulator 3.8 s, baseline 3.0 s), 681 MB
  peak memory.
- Both runs use the default 200 draws and generator seed 7. The make target
  writes each run's full output to ``build/hash/release_1.2.txt`` and
  ``build/hash/release_1.1.txt``, and its figures as CSV beside it. Both exit
  with status 1 (make reports error 2), because both have missed targets.
- The release 1.1 figures are the same as in the previous version of this
  record. The release 1.2 figures replace those of the five-term function,
  which met 78 of the 81 targets, and those of the plan's original
  three-term function before it.

Probes
------

We reran each probe on copies in a scratch folder, against the seven-term
script and patched model, to see that every check fails on a bad input.

A copy of the script and of the patched model, both with step 4 changed to
the three terms ``y ^ rotl(y, 9) ^ rotl(y, 16)``, passes the agreement check
and fails the one-bit check at size codes 6 to 15 (10.3 s wall):

.. code-block:: text

   model agreement against /tmp/hsprobe/a/atcam_model.sv: 16,860,142 of 16,860,142 addresses equal (5,686,714 query lines, written in 0.7 s, simulator run 3.7 s)
   FAIL one-bit pairs, size code 6: 210 of 480 key bit and table combinations can share a bucket, probability over the seed 75 at 0.25, 135 at 0.5
   FAIL one-bit pairs, size code 15: 15 of 480 key bit and table combinations can share a bucket, probability over the seed 15 at 0.25
   PASS one-bit pairs, size code 16: 0 of 480 key bit and table combinations can share a bucket
   hash_spread: FAIL, 12 of 81 targets missed

A copy of the script whose derivation leaves out the second factor of the
AND term fails the sample check on the release 1.2 hash at size code 4 (9.6 s
wall). Its exact check still passes at size codes 6 to 16, so only the
samples catch this error:

.. code-block:: text

   FAIL one-bit sample, key bit 37, table 1, size code 4: 5,022 of 10,000 share, rate 0.5022, exact 1, within 1.0000 to 1.0000
   hash_spread: FAIL, 2 of 81 targets missed

The shared-pair miss of the real run appears in this probe as well, since the
derivation does not enter the spread figures.

A copy of the patched model with the table 2 rotation of word 1 changed from
0 to 1 fails the agreement check (6.5 s wall):

.. code-block:: text

   model agreement against /tmp/hsprobe/c/atcam_model.sv: 11,274,015 of 16,860,142 addresses equal (5,686,714 query lines, written in 0.7 s, simulator run 3.7 s)
     first difference: key 0000000000000006041d0cea02b087d27ce49b81 table 2 seed 269e0d37 size code 6: model 03d, script 001
   hash_spread: FAIL, 5,586,127 addresses differ, first at address 24,000

Word 4 is zero in every key of the key file, so its rotations reach the model
only through the one-bit samples, which use random keys with a full mask. In
the release 1.2 run the samples fell in all three tables. A copy of the
patched model with the table 2 rotation of word 4 changed from 13 to 14 fails
the agreement check, on the sample addresses only (7.4 s wall):

.. code-block:: text

   model agreement against /tmp/hsprobe/d/atcam_model.sv: 16,821,752 of 16,860,142 addresses equal (5,686,714 query lines, written in 0.8 s, simulator run 4.0 s)
     first difference: key 2b284ece2d3b17d192d4da0d34f5b32191601cd1 table 2 seed ded18673 size code 4: model 007, script 000
   hash_spread: FAIL, 38,390 addresses differ, first at address 16,760,142

Not checked
-----------

- In the release 1.2 run every sample from size code 6 up has an exact
  probability of 0, so only the sample at size code 4 (exact 0.5) tests a
  probability between 0 and 1 on this hash. The three-term probe exercised
  rates of 0.5 at size codes 6 to 8 on the same script.
- Which tables the samples fall in depends on the draw of ties. A rotation of
  word 4 is checked only for the tables that the samples reach, which were
  all three in both runs of this record.
- The table base is zero in every query. The spread figures use size codes
  6, 8 and 10 only, and the samples use size codes 4, 6, 7, 8 and 16.
- The addresses are checked against the reference models only, not against
  the RTL or the ECO's netlist.
- The exact check covers keys one bit apart only. Pairs two or more bits
  apart are covered only by the spread figures of the key file. The ECO 1
  plan's figure for pairs two bits apart in one word (at most 1.3 times
  independent hashes in two tables, ECO 1 plan, New bucket address) is not
  measured here.
- The samples compare rates, so they cannot tell which value of a control
  bit gives which difference. Such a swap leaves every probability as it is.
- The fixed seeds are 0 and all ones only. The rank covers step 4 alone, not
  the set of values that step 3 reaches.
- One key file, one set of 200 draws, and no model of the software that
  places rules.
