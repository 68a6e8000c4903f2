#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import shlex
import subprocess
import sys
from collections import Counter
from math import comb, sqrt

TABLES = 3
SIZE_CODES = (6, 8, 10)
MODEL_SOURCES = ["model/atcam_model.sv", "tests/cases/hash_spread_tb.sv"]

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
# The same steps as bucket_address in the reference model, which the run checks key by key.
def rotl(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF


def fold(key, mask):
    masked = key & mask
    w = [(masked >> (32 * i)) & 0xFFFFFFFF for i in range(5)]
    return w[0] ^ rotl(w[1], 7) ^ rotl(w[2], 13) ^ rotl(w[3], 19) ^ rotl(w[4], 25)


def bucket(folded, seed, size_code):
    x = folded ^ seed
    y = x ^ rotl(x, 9) ^ (rotl(x, 3) & rotl(x, 22))
    h = y ^ rotl(y, 16)
    return h & ((1 << size_code) - 1)


def independent_bucket(key, table, size_code):
    digest = hashlib.blake2b(key.to_bytes(20, "little"), digest_size=8, key=bytes([table + 1])).digest()
    return int.from_bytes(digest, "little") & ((1 << size_code) - 1)


# FIGURES
def load_figures(buckets, size_code):
    loads = Counter(buckets)
    count = 1 << size_code
    mean = len(buckets) / count
    values = [loads.get(b, 0) for b in range(count)]
    std = sqrt(sum((v - mean) ** 2 for v in values) / count)
    over = sum(v - 4 for v in values if v > 4)
    return max(values), mean, std, over


def pairs_in_common(groups):
    return sum(comb(c, 2) for c in Counter(groups).values())


def report(name, keys, bucket_of, size_code):
    per_table = [[bucket_of(k, t) for k in keys] for t in range(TABLES)]
    total = comb(len(keys), 2)
    shares = [pairs_in_common(b) / total for b in per_table]
    rows = []
    for t in range(TABLES):
        peak, mean, std, over = load_figures(per_table[t], size_code)
        rows.append(f"    table {t}: max {peak}, mean {mean:.2f}, max/mean {peak / mean:.2f}, std {std:.2f}, "
                    f"entries beyond 4 {over}, pairs sharing {shares[t]:.3e}")
    every = {}
    for n in (2, 3):
        seen = pairs_in_common(list(zip(*per_table[:n])))
        expected = total
        for share in shares[:n]:
            expected *= share
        every[n] = (seen, expected)
    print(f"  {name}, {1 << size_code} buckets a table:")
    print("\n".join(rows))
    for n, (seen, expected) in every.items():
        ratio = seen / expected if expected else float("inf")
        print(f"    pairs sharing a bucket in all of tables 0 to {n - 1}: {seen}, "
              f"independent product {expected:.2f}, ratio {ratio:.1f}")
    return every


# MODEL AGREEMENT
def check_against_model(keys_by_pass, seeds, folder):
    command = os.environ.get("SIMULATE", "")
    if not command:
        sys.exit("hash_spread: FAIL, no simulator command given (SIMULATE)")
    queries = os.path.join(folder, "queries.txt")
    addresses = os.path.join(folder, "addresses.txt")
    wanted = []
    with open(queries, "w") as out:
        for p, (name, mask) in enumerate(PASSES):
            for key in keys_by_pass[p]:
                for t in range(TABLES):
                    size_code = SIZE_CODES[(len(wanted) // TABLES) % len(SIZE_CODES)]
                    out.write(f"{key:040x} {mask:040x} {seeds[p][t]:08x} {size_code}\n")
                    wanted.append(bucket(fold(key, mask), seeds[p][t], size_code))
    run = subprocess.run(shlex.split(command) + MODEL_SOURCES + [f"+queries={queries}", f"+addresses={addresses}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "model.log"), "w") as log:
        log.write(run.stdout)
    if run.returncode != 0 or not os.path.exists(addresses):
        sys.exit(f"hash_spread: FAIL, the model run ended with {run.returncode}, see {folder}/model.log")
    with open(addresses) as lines:
        seen = [int(line, 16) for line in lines if line.strip()]
    if len(seen) != len(wanted):
        sys.exit(f"hash_spread: FAIL, the model gave {len(seen)} addresses for {len(wanted)} queries")
    differ = [i for i in range(len(seen)) if seen[i] != wanted[i]]
    print(f"model agreement: {len(seen) - len(differ)} of {len(seen)} addresses equal")
    with open(queries) as lines:
        first = [next(lines).split() for _ in range(3)]
    for i, fields in enumerate(first):
        print(f"  key {fields[0]} seed {fields[2]}: model {seen[i]:03x}, script {wanted[i]:03x}")
    if differ:
        sys.exit(f"hash_spread: FAIL, {len(differ)} addresses differ, first at query {differ[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("keys")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    with open(args.keys) as lines:
        keys = [int(line, 16) for line in lines if line.strip()]
    rng = random.Random(args.seed)
    seeds = [[rng.getrandbits(32) for _ in range(TABLES)] for _ in PASSES]

    # Keys equal under a pass mask are one key of that pass's table.
    keys_by_pass = [sorted({k & mask for k in keys}) for _, mask in PASSES]
    check_against_model(keys_by_pass, seeds, args.folder)

    print(f"{len(keys)} keys")
    for p, (name, mask) in enumerate(PASSES):
        distinct = keys_by_pass[p]
        folds = Counter(fold(k, mask) for k in distinct)
        shared_folds = sum(comb(c, 2) for c in folds.values())
        print(f"pass {p}, {name}: {len(distinct)} distinct keys, {len(folds)} distinct folds, "
              f"{shared_folds} pairs with equal folds")
        for size_code in SIZE_CODES:
            report("design hash", distinct, lambda k, t: bucket(fold(k, mask), seeds[p][t], size_code), size_code)
            report("independent hashes", distinct, lambda k, t: independent_bucket(k, 3 * p + t, size_code),
                   size_code)


if __name__ == "__main__":
    main()
