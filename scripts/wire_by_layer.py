#!/usr/bin/env python3
"""Wire length and via count by layer of some nets in two DEF files, and the difference."""
import argparse
import collections
import re
import sys


def routes(path, wanted):
    """Length in um by layer and vias by name of the wanted nets' regular wiring."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    length = collections.Counter()
    vias = collections.Counter()
    found = set()
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
        name = entry.split()[1].replace("\\[", "[").replace("\\]", "]")
        if name not in wanted:
            continue
        found.add(name)
        for path_text in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = path_text.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            points = []
            index = 1
            while index < len(words):
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    previous = points[-1] if points else (None, None)
                    x = float(previous[0]) if x == "*" else float(x)
                    y = float(previous[1]) if y == "*" else float(y)
                    points.append((x, y))
                    index += 4 if words[index + 3] == ")" else 5
                elif words[index] in ("RECT", "VIRTUAL"):
                    break
                elif words[index].startswith(("+", ";")):
                    break
                else:
                    vias[words[index]] += 1
                    index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    missing = wanted - found
    if missing:
        sys.exit(f"wire_by_layer: {len(missing)} nets missing from {path}, such as {sorted(missing)[0]}")
    return length, vias


parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--nets", required=True)
args = parser.parse_args()
nets = {line.strip() for line in open(args.nets) if line.strip()}
old_length, old_vias = routes(args.old, nets - {n for n in nets if n.startswith("eco_")})
new_length, new_vias = routes(args.new, nets)
print("layer,before_um,after_um,added_um")
for layer in sorted(set(old_length) | set(new_length), key=lambda name: int(name[1:])):
    print(f"{layer},{old_length[layer]:.1f},{new_length[layer]:.1f},{new_length[layer] - old_length[layer]:.1f}")
total_old, total_new = sum(old_length.values()), sum(new_length.values())
print(f"total,{total_old:.1f},{total_new:.1f},{total_new - total_old:.1f}")
print("via,before,after,added")
for via in sorted(set(old_vias) | set(new_vias)):
    print(f"{via},{old_vias[via]},{new_vias[via]},{new_vias[via] - old_vias[via]}")
