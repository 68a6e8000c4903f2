#!/usr/bin/env python3
import argparse
import csv
import hashlib
import math
import os
import random
import shlex
import subprocess
import sys
import time

import numpy as np

TABLES = 3
TABLE_COUNTS = (2, 3)
SIZE_CODES = (6, 8, 10)
BENCH = "tests/cases/hash_spread_tb.sv"
SHARED_PAIRS_RATIO = 1.25     # design average against the baseline's, where it averages 5 or more
SHARED_PAIRS_FLOOR = 5.0
LOAD_STD_BAND = 0.05
FIXED_SEEDS = (0x00000000, 0xFFFFFFFF)
FIXED_SEED_RATIO = 4.0        # one fixed-seed draw against the baseline's average, where it averages 5 or more
ONE_BIT_SIZE_CODES = range(6, 17)
ONE_BIT_SAMPLE_SIZES = (4, 6, 7, 8, 16)
ONE_BIT_SAMPLES = 10000
ONE_BIT_SIGMAS = 5.0
FULL_MASK = (1 << 160) - 1


def fail(reason):
    print(f"hash_spread: FAIL, {reason}", flush=True)
    sys.exit(1)


# PASS MASKS
# Prefix masks over the 5-tuple layout of tests/cases/hash_keys.py.
def prefix(length):
    return ((1 << length) - 1) << (32 - length) if length else 0


def five_tuple_mask(source, destination, source_port, destination_port, protocol):
    words = [prefix(source), prefix(destination),
             (0xFFFF0000 if source_port else 0) | (0xFFFF if destination_port else 0),
             0xFF if protocol else 0, 0]
    return sum(w << (32 * i) for i, w in enumerate(words))


PASSES = [
    ("exact 5-tuple", five_tuple_mask(32, 32, True, True, True)),
    ("src /24, dst /32, dst port, protocol", five_tuple_mask(24, 32, False, True, True)),
    ("src /16, dst /24, protocol", five_tuple_mask(16, 24, False, False, True)),
]


# HASH
# The bucket_address of each release's reference model, held as data so that the addresses and the
# one-bit check come from one description. A step 3 AND term is a pair of (rotation, inverted) factors.
# The run checks every address that the figures use against the model.
RELEASES = {
    "1.1": {
        "rotations": [(0, 7, 13, 19, 25)] * TABLES,
        "constants": (0, 0, 0),
        "step3_linear": (0, 9),
        "step3_and": (((3, False), (22, False)),),
        "step4": (0, 16),
    },
    "1.2": {
        "rotations": [(0, 7, 13, 19, 25), (18, 8, 27, 15, 30), (6, 0, 26, 18, 13)],
        "constants": (0x00000000, 0x6A09E667, 0xBB67AE85),
        "step3_linear": (0,),
        "step3_and": (((5, True), (11, False)),),
        "step4": (0, 2, 8, 12, 18, 24, 26),
    },
}


def rotl(value, amount):
    amount %= 32
    if amount == 0:
        return value
    return (value << np.uint32(amount)) | (value >> np.uint32(32 - amount))


def mix(x, release):
    y = np.zeros_like(x)
    for amount in release["step3_linear"]:
        y ^= rotl(x, amount)
    for (left_amount, left_inverted), (right_amount, right_inverted) in release["step3_and"]:
        left = ~rotl(x, left_amount) if left_inverted else rotl(x, left_amount)
        right = ~rotl(x, right_amount) if right_inverted else rotl(x, right_amount)
        y ^= left & right
    h = np.zeros_like(y)
    for amount in release["step4"]:
        h ^= rotl(y, amount)
    return h


def key_words(keys):
    return np.array([[(k >> (32 * i)) & 0xFFFFFFFF for k in keys] for i in range(5)], dtype=np.uint32)


def folds(words, rotations):
    x = np.zeros(words.shape[1], dtype=np.uint32)
    for i in range(5):
        x ^= rotl(words[i], rotations[i])
    return x


def table_hashes(words, release, t, seeds):
    """Unmasked hash of table t for keys and seeds that broadcast against each other."""
    return mix(folds(words, release["rotations"][t]) ^ seeds ^ np.uint32(release["constants"][t]), release)


def design_hashes(words, release, seeds):
    """Unmasked hash of every draw and key for each table, shape (TABLES, draws, keys)."""
    return np.stack([table_hashes(words, release, t, seeds[:, t, None]) for t in range(TABLES)])


# BASELINE
# Keyed BLAKE2b, with the draw's seed for the pass and table and the table number as the key, so each
# table and each draw has a hash of its own.
def baseline_hashes(keys, seeds):
    data = [k.to_bytes(20, "little") for k in keys]
    tables = []
    for t in range(TABLES):
        rows = []
        for seed in seeds[:, t]:
            keyed = hashlib.blake2b(digest_size=8, key=int(seed).to_bytes(4, "little") + bytes([t]))
            digests = []
            for item in data:
                state = keyed.copy()
                state.update(item)
                digests.append(state.digest())
            rows.append(np.frombuffer(b"".join(digests), dtype="<u8").astype(np.uint32))
        tables.append(np.stack(rows))
    return np.stack(tables)


# MODEL AGREEMENT
def read_addresses(path):
    data = np.fromfile(path, dtype=np.uint8)
    if data.size % 9 or np.any(data[8::9] != ord("\n")):
        fail(f"{path} holds a line that is not eight hex digits")
    digits = np.full(256, 255, dtype=np.uint8)
    for value, character in enumerate("0123456789abcdef"):
        digits[ord(character)] = value
    nibbles = digits[data.reshape(-1, 9)[:, :8]]
    if np.any(nibbles == 255):
        fail(f"{path} holds a line that is not eight hex digits")
    addresses = np.zeros(nibbles.shape[0], dtype=np.uint32)
    for i in range(8):
        addresses = (addresses << np.uint32(4)) | nibbles[:, i].astype(np.uint32)
    return addresses


def check_against_model(keys_by_pass, seeds, hashes, samples, model, folder):
    command = os.environ.get("SIMULATE", "")
    if not command:
        fail("no simulator command given (SIMULATE)")
    if not os.path.isfile(model):
        fail(f"no model at {model}")
    queries = os.path.join(folder, "queries.txt")
    addresses = os.path.join(folder, "addresses.txt")
    size_set = sum(1 << s for s in SIZE_CODES)
    spans = np.array([(1 << s) - 1 for s in SIZE_CODES], dtype=np.uint32)

    # One line a draw, pass, table and key, in that order, each giving an address at every size code.
    # The one-bit samples follow, one size code a line.
    start = time.time()
    lines = 0
    wanted = []
    leaders = [[f"{key:040x} {mask:040x} " for key in keys_by_pass[p]] for p, (_, mask) in enumerate(PASSES)]
    with open(queries, "w") as out:
        for d in range(seeds.shape[0]):
            for p in range(len(PASSES)):
                for t in range(TABLES):
                    tail = f"{t} {int(seeds[d, p, t]):08x} {size_set:x}\n"
                    out.write(tail.join(leaders[p]) + tail)
                    lines += len(leaders[p])
                    wanted.append((hashes[p][t, d][:, None] & spans).ravel())
        pass_addresses = sum(w.size for w in wanted)
        sample_sizes = []
        for case in samples:
            span = np.uint32((1 << case["size_code"]) - 1)
            for keys, hashes_of_keys in ((case["keys"], case["hashes"]), (case["flipped"], case["flipped_hashes"])):
                out.writelines(f"{key:040x} {FULL_MASK:040x} {case['table']} {int(seed):08x} "
                               f"{1 << case['size_code']:x}\n" for key, seed in zip(keys, case["seeds"]))
                lines += len(keys)
                wanted.append(hashes_of_keys & span)
                sample_sizes += [case["size_code"]] * len(keys)
    wanted = np.concatenate(wanted)
    written = time.time() - start

    start = time.time()
    run = subprocess.run(shlex.split(command) + [model, BENCH, f"+queries={queries}", f"+addresses={addresses}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "model.log"), "w") as log:
        log.write(run.stdout)
    if run.returncode != 0 or not os.path.exists(addresses):
        fail(f"the model run ended with {run.returncode}, see {folder}/model.log")
    simulated = time.time() - start

    seen = read_addresses(addresses)
    if seen.size != wanted.size:
        fail(f"the model gave {seen.size} addresses for {wanted.size} wanted")
    differ = np.flatnonzero(seen != wanted)
    print(f"model agreement against {model}: {seen.size - differ.size:,} of {seen.size:,} addresses equal "
          f"({lines:,} query lines, written in {written:.1f} s, simulator run {simulated:.1f} s)")
    if differ.size:
        first = int(differ[0])
        if first < pass_addresses:
            first_line = first // len(SIZE_CODES)
            size_code = SIZE_CODES[first % len(SIZE_CODES)]
        else:
            first_line = pass_addresses // len(SIZE_CODES) + first - pass_addresses
            size_code = sample_sizes[first - pass_addresses]
        with open(queries) as text:
            for number, line in enumerate(text):
                if number == first_line:
                    break
        key, mask, table, seed, _ = line.split()
        print(f"  first difference: key {key} table {table} seed {seed} size code {size_code}: "
              f"model {seen[first]:03x}, script {wanted[first]:03x}")
        fail(f"{differ.size:,} addresses differ, first at address {first:,}")
    # The two files take about 700 MB at 200 draws, so they are kept only when the check fails.
    os.remove(queries)
    os.remove(addresses)
    return seen.size


# FIGURES
def shared_pairs(buckets, size_code, count):
    """Pairs of keys that share a bucket in each of tables 0 to count - 1, for every draw."""
    draws = buckets.shape[1]
    code = np.zeros(buckets.shape[1:], dtype=np.int64)
    for t in range(count):
        code |= buckets[t].astype(np.int64) << (size_code * t)
    code |= np.arange(draws, dtype=np.int64)[:, None] << (size_code * count)
    groups, sizes = np.unique(code, return_counts=True)
    pairs = sizes.astype(np.int64) * (sizes - 1) // 2
    return np.bincount(groups >> (size_code * count), weights=pairs, minlength=draws)


def load_std(buckets, size_code):
    """Standard deviation of the bucket loads of one table, for every draw."""
    draws = buckets.shape[0]
    flat = buckets.astype(np.int64) + (np.arange(draws, dtype=np.int64)[:, None] << size_code)
    loads = np.bincount(flat.ravel(), minlength=draws << size_code).reshape(draws, 1 << size_code)
    return loads.std(axis=1)


# ONE-BIT PAIRS
# Every key bit enters the fold once, so keys one bit apart differ in one bit j of x. The step 3
# difference is then the image of bit j under the linear terms, plus the output bit of every AND term
# that has bit j as a factor. That output bit flips exactly when the term's other factor is 1, and the
# other factor is one bit of x. x is uniform over the seed, so every assignment of those bits is equally
# likely. Step 4 is linear, so a pair shares a bucket at size code N exactly when the step 4 image of its
# step 3 difference has its low N bits zero.
def rotl_word(value, amount):
    amount %= 32
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF if amount else value


def step4_image(release, value):
    image = 0
    for amount in release["step4"]:
        image ^= rotl_word(value, amount)
    return image


def step3_differences(release, j):
    linear = 0
    for amount in release["step3_linear"]:
        linear ^= 1 << ((j + amount) % 32)
    flips = []
    for (left_amount, left_inverted), (right_amount, right_inverted) in release["step3_and"]:
        flips.append(((j + left_amount) % 32, (j + left_amount - right_amount) % 32, right_inverted))
        flips.append(((j + right_amount) % 32, (j + right_amount - left_amount) % 32, left_inverted))
    controls = sorted({control for _, control, _ in flips})
    if j in controls:
        fail(f"an AND term of step 3 takes bit {j} of x twice")
    differences = []
    for assignment in range(1 << len(controls)):
        value = {bit: (assignment >> k) & 1 for k, bit in enumerate(controls)}
        difference = linear
        for output, control, inverted in flips:
            if value[control] ^ inverted:
                difference ^= 1 << output
        differences.append(difference)
    return differences


def one_bit_probabilities(release, size_codes):
    """Probability over the seed that keys one bit apart share a bucket, indexed [table][key bit][size code]."""
    by_position = []
    for j in range(32):
        images = [step4_image(release, d) for d in step3_differences(release, j)]
        by_position.append({n: sum(1 for i in images if i & ((1 << n) - 1) == 0) / len(images) for n in size_codes})
    return [[by_position[(bit % 32 + release["rotations"][t][bit // 32]) % 32] for bit in range(160)]
            for t in range(TABLES)]


def one_bit_samples(release, probabilities, generator, chooser):
    """Random keys and seeds for the key bit and table with the highest probability at each sample size code."""
    cases = []
    for size_code in ONE_BIT_SAMPLE_SIZES:
        highest = max(probabilities[t][bit][size_code] for t in range(TABLES) for bit in range(160))
        table, bit = chooser.choice([(t, bit) for t in range(TABLES) for bit in range(160)
                                     if probabilities[t][bit][size_code] == highest])
        words = generator.integers(0, 1 << 32, size=(5, ONE_BIT_SAMPLES), dtype=np.uint32)
        seeds = generator.integers(0, 1 << 32, size=ONE_BIT_SAMPLES, dtype=np.uint32)
        flipped = words.copy()
        flipped[bit // 32] ^= np.uint32(1 << (bit % 32))
        cases.append({
            "size_code": size_code, "table": table, "bit": bit, "probability": highest, "seeds": seeds,
            "keys": [sum(int(words[i, s]) << (32 * i) for i in range(5)) for s in range(ONE_BIT_SAMPLES)],
            "flipped": [sum(int(flipped[i, s]) << (32 * i) for i in range(5)) for s in range(ONE_BIT_SAMPLES)],
            "hashes": table_hashes(words, release, table, seeds),
            "flipped_hashes": table_hashes(flipped, release, table, seeds),
        })
    return cases


def one_bit_figures(probabilities, targets):
    print(f"keys one bit apart, exact over every seed, {160 * TABLES} key bit and table combinations per size code:")
    for size_code in ONE_BIT_SIZE_CODES:
        found = [probabilities[t][bit][size_code] for t in range(TABLES) for bit in range(160)
                 if probabilities[t][bit][size_code] > 0]
        by_value = sorted({p: found.count(p) for p in found}.items())
        spread = ", ".join(f"{count} at {p:g}" for p, count in by_value) or "none"
        relative = []
        for count in TABLE_COUNTS:
            joint = [math.prod(probabilities[t][bit][size_code] for t in range(count)) for bit in range(160)]
            tables = "tables 0 and 1" if count == 2 else f"tables 0 to {count - 1}"
            relative.append(f"{tables} {np.mean(joint) * 2.0 ** (size_code * count):.1f}")
        single = np.mean([probabilities[0][bit][size_code] for bit in range(160)]) * 2.0 ** size_code
        print(f"  size code {size_code:2d}: {len(found)} can share a bucket ({spread}), mean over key bits against "
              f"independent hashes: table 0 {single:.1f}, {', '.join(relative)}")
        targets.append((not found, f"one-bit pairs, size code {size_code}: {len(found)} of {160 * TABLES} key bit "
                                   f"and table combinations can share a bucket" +
                                   (f", probability over the seed {spread}" if found else "")))


def one_bit_sample_figures(cases, targets):
    print(f"keys one bit apart, sampled with random keys and seeds, {ONE_BIT_SAMPLES:,} pairs per case:")
    for case in cases:
        span = np.uint32((1 << case["size_code"]) - 1)
        shared = int(np.count_nonzero((case["hashes"] ^ case["flipped_hashes"]) & span == 0))
        rate = shared / ONE_BIT_SAMPLES
        p = case["probability"]
        margin = ONE_BIT_SIGMAS * math.sqrt(p * (1 - p) / ONE_BIT_SAMPLES)
        text = (f"one-bit sample, key bit {case['bit']}, table {case['table']}, size code {case['size_code']}: "
                f"{shared:,} of {ONE_BIT_SAMPLES:,} share, rate {rate:.4f}, exact {p:g}, "
                f"within {max(p - margin, 0):.4f} to {min(p + margin, 1):.4f}")
        print(f"  {text}, independent hashes {ONE_BIT_SAMPLES / 2 ** case['size_code']:.1f}")
        targets.append((abs(rate - p) <= margin, text))


# STEP 4 RANK
def gf2_rank(vectors):
    pivots = {}
    for v in vectors:
        while v:
            top = v.bit_length() - 1
            if top not in pivots:
                pivots[top] = v
                break
            v ^= pivots[top]
    return len(pivots)


def rank_figures(release):
    columns = [step4_image(release, 1 << i) for i in range(32)]
    low = {n: gf2_rank(c & ((1 << n) - 1) for c in columns) for n in range(16, 21)}
    print(f"step 4 over GF(2): rank {gf2_rank(columns)} of 32, rank of its low N bits for N = 16 to 20: "
          f"{', '.join(str(r) for r in low.values())}, so a table of size code N reaches at most 2^rank buckets")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("keys")
    parser.add_argument("folder")
    parser.add_argument("--release", choices=sorted(RELEASES), required=True)
    parser.add_argument("--model", default="model/atcam_model.sv")
    parser.add_argument("--draws", type=int, default=200)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--table-out")
    args = parser.parse_args()
    if args.draws < 1:
        fail("--draws must be at least 1")
    os.makedirs(args.folder, exist_ok=True)
    started = time.time()
    release = RELEASES[args.release]

    with open(args.keys) as lines:
        keys = [int(line, 16) for line in lines if line.strip()]
    rng = random.Random(args.seed)
    seeds = np.array([[[rng.getrandbits(32) for _ in range(TABLES)] for _ in PASSES] for _ in range(args.draws)],
                     dtype=np.uint32)

    # The fixed-seed draws follow the random ones, and only the model check sees them together.
    every_seed = np.concatenate([seeds, np.array([[[s] * TABLES] * len(PASSES) for s in FIXED_SEEDS],
                                                 dtype=np.uint32)])

    # Keys equal under a pass mask are one key of that pass's table.
    keys_by_pass = [sorted({k & mask for k in keys}) for _, mask in PASSES]
    words_by_pass = [key_words(distinct) for distinct in keys_by_pass]
    design = [design_hashes(words_by_pass[p], release, every_seed[:, p]) for p in range(len(PASSES))]
    probabilities = one_bit_probabilities(release, sorted(set(ONE_BIT_SIZE_CODES) | set(ONE_BIT_SAMPLE_SIZES)))
    samples = one_bit_samples(release, probabilities, np.random.default_rng(rng.getrandbits(64)),
                              random.Random(rng.getrandbits(64)))
    checked = check_against_model(keys_by_pass, every_seed, design, samples, args.model, args.folder)

    start = time.time()
    baseline = [baseline_hashes(keys_by_pass[p], seeds[:, p]) for p in range(len(PASSES))]
    baseline_time = time.time() - start

    print(f"release {args.release} hash, {len(keys):,} keys, {args.draws} draws of seeds (RNG seed {args.seed}), "
          f"baseline keyed BLAKE2b in {baseline_time:.1f} s")
    rows = []
    targets = []
    for p, (name, _) in enumerate(PASSES):
        distinct = len(keys_by_pass[p])
        every_fold = np.stack([folds(words_by_pass[p], release["rotations"][t]) for t in range(TABLES)], axis=1)
        _, repeats = np.unique(every_fold, axis=0, return_counts=True)
        equal_folds = int(np.sum(repeats * (repeats - 1) // 2))
        print(f"pass {p}, {name}: {distinct:,} distinct keys, pairs with equal folds in every table: {equal_folds}")
        for size_code in SIZE_CODES:
            span = np.uint32((1 << size_code) - 1)
            ours = design[p][:, :args.draws] & span
            fixed = design[p][:, args.draws:] & span
            theirs = baseline[p] & span
            buckets = 1 << size_code
            for count in TABLE_COUNTS:
                mine = shared_pairs(ours, size_code, count)
                other = shared_pairs(theirs, size_code, count)
                if other.mean() >= SHARED_PAIRS_FLOOR:
                    limit = SHARED_PAIRS_RATIO * other.mean()
                    rule = f"at most {SHARED_PAIRS_RATIO} x baseline average, {limit:.3f}"
                else:
                    limit = other.max()
                    rule = f"at most baseline largest draw, {limit:.0f}"
                passed = mine.mean() <= limit
                print(f"  {buckets:5d} buckets, {count} tables, pairs sharing a bucket in every table: "
                      f"design {mine.mean():.3f} (largest draw {mine.max():.0f}), "
                      f"baseline {other.mean():.3f} (largest draw {other.max():.0f})")
                targets.append((passed, f"shared pairs, {name}, {buckets} buckets, {count} tables: "
                                        f"design {mine.mean():.3f}, {rule}"))
                rows.append(["shared_pairs", p, name, buckets, count, "", "", f"{mine.mean():.3f}",
                             f"{mine.max():.0f}", f"{other.mean():.3f}", f"{other.max():.0f}", "", f"{limit:.3f}",
                             "PASS" if passed else "FAIL"])

                # Fixed seeds
                pinned = shared_pairs(fixed, size_code, count)
                ratios = [v / other.mean() if other.mean() else math.inf for v in pinned]
                print(f"  {buckets:5d} buckets, {count} tables, fixed seeds: " +
                      ", ".join(f"{s:08x} {v:.0f}" + (f" ({r:.2f} x baseline average)" if other.mean() else "")
                                for s, v, r in zip(FIXED_SEEDS, pinned, ratios)) +
                      f", baseline average {other.mean():.3f}")
                for s, v, r in zip(FIXED_SEEDS, pinned, ratios):
                    judged = other.mean() >= SHARED_PAIRS_FLOOR
                    passed = r <= FIXED_SEED_RATIO
                    if judged:
                        targets.append((passed, f"fixed seed {s:08x}, {name}, {buckets} buckets, {count} tables: "
                                                f"design {v:.0f}, at most {FIXED_SEED_RATIO:g} x baseline average, "
                                                f"{FIXED_SEED_RATIO * other.mean():.3f}"))
                    rows.append(["fixed_seed", p, name, buckets, count, "", f"{s:08x}", f"{v:.0f}", "",
                                 f"{other.mean():.3f}", f"{other.max():.0f}", "",
                                 f"{FIXED_SEED_RATIO * other.mean():.3f}" if judged else "",
                                 ("PASS" if passed else "FAIL") if judged else ""])

            mine = [load_std(ours[t], size_code).mean() for t in range(TABLES)]
            other = [load_std(theirs[t], size_code).mean() for t in range(TABLES)]
            print(f"  {buckets:5d} buckets, load std by table at a mean of {distinct / buckets:.2f}: "
                  f"design {', '.join(f'{v:.3f}' for v in mine)}, baseline {', '.join(f'{v:.3f}' for v in other)}")
            for t in range(TABLES):
                low = (1 - LOAD_STD_BAND) * other[t]
                high = (1 + LOAD_STD_BAND) * other[t]
                passed = low <= mine[t] <= high
                targets.append((passed, f"load std, {name}, {buckets} buckets, table {t}: design {mine[t]:.3f}, "
                                        f"baseline {other[t]:.3f}, within {low:.3f} to {high:.3f}"))
                rows.append(["load_std", p, name, buckets, "", t, "", f"{mine[t]:.4f}", "", f"{other[t]:.4f}", "",
                             f"{low:.4f}", f"{high:.4f}", "PASS" if passed else "FAIL"])

    one_bit_figures(probabilities, targets)
    one_bit_sample_figures(samples, targets)
    rank_figures(release)

    # VERDICTS
    for passed, text in targets:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    if args.table_out:
        with open(args.table_out, "w", newline="") as out:
            table = csv.writer(out)
            table.writerow(["figure", "pass", "mask", "buckets", "tables", "table", "seed", "design",
                            "design_largest", "baseline", "baseline_largest", "low", "high", "verdict"])
            table.writerows(rows)
    missed = sum(1 for passed, _ in targets if not passed)
    print(f"{checked:,} addresses checked against the model, run time {time.time() - started:.1f} s")
    if missed:
        print(f"hash_spread: FAIL, {missed} of {len(targets)} targets missed")
        sys.exit(1)
    print("hash_spread: PASS")


if __name__ == "__main__":
    main()
