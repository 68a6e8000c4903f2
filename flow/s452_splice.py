"""Put the routed wires of the touched nets into the patched layout's DEF."""
import argparse
import re
import sys


def net_entries(path):
    """Return the NETS section's entries by net name, and the text around the section."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"s452 splice: ERROR no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\s*$\n?", body, re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text[:start.end()], order, entries, text[end.start():]


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, order, patched, tail = net_entries(args.patched)
    _, _, routed, _ = net_entries(args.routed)
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    escaped = {name.replace("[", "\\[").replace("]", "\\]"): name for name in touched}

    spliced = 0
    for name in order:
        if name not in escaped and name not in touched:
            if "+ ROUTED" in routed.get(name, ""):
                sys.exit(f"s452 splice: ERROR held net {name} has regular wires in the routed layout")
            continue
        if name not in routed or "+ ROUTED" not in routed[name]:
            sys.exit(f"s452 splice: ERROR touched net {name} has no wires in the routed layout")
        if "+ ROUTED" in patched[name]:
            sys.exit(f"s452 splice: ERROR touched net {name} still has wires in the patched layout")
        if connections(patched[name]) != connections(routed[name]):
            sys.exit(f"s452 splice: ERROR touched net {name} connects other pins in the routed layout")
        patched[name] = routed[name]
        spliced += 1
    if spliced != len(touched):
        sys.exit(f"s452 splice: ERROR {spliced} of {len(touched)} touched nets found")

    with open(args.out, "w") as handle:
        handle.write(head)
        for name in order:
            handle.write(patched[name])
        handle.write(tail)
    print(f"s452 splice: {spliced} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
