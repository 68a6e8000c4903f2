#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

ROUNDS = 16
WORD = (1 << 64) - 1
MACRO_OUTPUTS = {"rd_out", "rdata_out"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL")


def fail(message):
    sys.exit(f"eco_cones: ERROR {message}")


# LIBERTY
# Output pins and their functions, for every combinational cell of the libraries given.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as lines:
            for line in lines:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"inputs": [], "outputs": {}}
                    pin = None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input":
                        cells[cell]["inputs"].append(pin)
                    elif direction == "output":
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for token in re.findall(r"[A-Za-z_]\w*", expression):
        if token not in inputs:
            fail(f"function '{text}' names {token}, which is no input")
    return eval(f"lambda {', '.join(inputs)}: ({expression})") if inputs else eval(f"lambda: ({expression})")


# NETLIST
# One flat module as synthesis writes it: instances with named connections, bus pins as
# concatenations, most significant bit first.
def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path, library):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, flags=re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, flags=re.S):
            nets = split_connection(net)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, bit in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = bit
        cells[name.lstrip("\\")] = (master, pins)
    if re.search(r"^\s*assign\s", body, flags=re.M):
        fail(f"{path} has assign statements, which this script does not read")
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        outputs = output_pins(master, library)
        for pin, net in pins.items():
            if not net or net.startswith(("1'b", "1'h")):
                continue
            if pin.split("[")[0] in outputs:
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return ports, cells, drivers, loads


def output_pins(master, library):
    if master in library:
        return set(library[master]["outputs"])
    if master.startswith("fake"):
        return MACRO_OUTPUTS
    fail(f"cell {master} is in no library given")


def read_def_nets(path):
    names = set()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        fail(f"{path} has no NETS section")
    return names


def is_sequential(master):
    return master.startswith(SEQUENTIAL) or master.startswith("fake")


# SIGNATURES
# Each net gets ROUNDS words of 64 simulated patterns. Register outputs, macro outputs and input
# ports take values derived from their names, so both netlists see the same patterns at the same
# boundary.
def boundary_value(key):
    return [int.from_bytes(hashlib.blake2b(f"{key}#{r}".encode(), digest_size=8).digest(), "little")
            for r in range(ROUNDS)]


def boundary_key(net, ports, cells, drivers):
    base = net.split("[")[0]
    if net in ("1'b0", "1'h0"):
        return ("const", 0)
    if net in ("1'b1", "1'h1"):
        return ("const", 1)
    if base in ports and ports[base][0] == "input":
        return ("port", net)
    if net not in drivers:
        return ("undriven", net)
    cell, pin = drivers[net]
    master = cells[cell][0]
    if is_sequential(master):
        return ("pin", f"{cell}/{pin}")
    return None


class Simulator:
    def __init__(self, library, ports, cells, drivers):
        self.library = library
        self.ports = ports
        self.cells = cells
        self.drivers = drivers
        self.values = {}
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            entry = self.library[master]
            text = entry["outputs"].get(pin)
            if text is None:
                fail(f"{master}/{pin} has no function")
            self.functions[key] = (compile_function(text, entry["inputs"]), entry["inputs"])
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = boundary_key(current, self.ports, self.cells, self.drivers)
            if key is not None:
                if key[0] == "const":
                    self.values[current] = [WORD * key[1]] * ROUNDS
                elif key[0] == "undriven":
                    self.values[current] = [0] * ROUNDS
                else:
                    self.values[current] = boundary_value(key[1])
                stack.pop()
                continue
            cell, pin = self.drivers[current]
            master, pins = self.cells[cell]
            compiled, inputs = self.function(master, pin)
            waiting = [pins[i] for i in inputs if pins.get(i) is not None and pins[i] not in self.values]
            if waiting:
                if len(stack) > 200000:
                    fail(f"combinational loop through {current}")
                stack.extend(waiting)
                continue
            arguments = []
            for i in inputs:
                if pins.get(i) is None:
                    fail(f"{cell} ({master}) has no connection on input {i}")
            for r in range(ROUNDS):
                args = [self.values[pins[i]][r] for i in inputs]
                arguments.append(compiled(*args) & WORD)
            self.values[current] = arguments
            stack.pop()
        return self.values[net]


# STRUCTURE
# Each net gets an id for its cone's structure: the cell, its pins and the ids of its inputs, down to
# the same boundary as the patterns. Equal ids mean equal cones and so equal functions, in either
# netlist, which the patterns alone cannot show.
class Structure:
    def __init__(self, library):
        self.library = library
        self.ids = {}
        self.nets = {}

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def of(self, design, net):
        ports, cells, drivers = design
        memo = self.nets.setdefault(id(design), {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = boundary_key(current, ports, cells, drivers)
            if key is not None:
                memo[current] = self.intern(key)
                stack.pop()
                continue
            cell, pin = drivers[current]
            master, pins = cells[cell]
            inputs = self.library[master]["inputs"]
            waiting = [pins[i] for i in inputs if pins[i] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = self.intern((master, pin) + tuple(memo[pins[i]] for i in inputs))
            stack.pop()
        return memo[net]


# SMALL CONES
# The boundary nets of a cone, by their boundary names, or None past the limit. A cone of at most
# ten boundary nets is evaluated over all their values at once: 1,024 patterns are every case.
LIBRARY = {}


def library_of(design):
    return LIBRARY


def support(design, net, limit):
    ports, cells, drivers = design
    found = {}
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = boundary_key(current, ports, cells, drivers)
        if key is not None:
            found[key] = current
            if len(found) > limit:
                return None
            continue
        cell, _ = drivers[current]
        master, pins = cells[cell]
        for pin, other in pins.items():
            if pin.split("[")[0] not in output_pins(master, library_of(design)):
                stack.append(other)
    return found


def every_case(keys):
    patterns = {}
    for index, key in enumerate(sorted(keys)):
        words = []
        for word in range(ROUNDS):
            value = 0
            for bit in range(64):
                if ((word * 64 + bit) >> index) & 1:
                    value |= 1 << bit
            words.append(value)
        patterns[key] = words
    return patterns


def same_function(library, old_design, old_net, new_design, new_net):
    old_support = support(old_design, old_net, 10)
    new_support = support(new_design, new_net, 10)
    if old_support is None or new_support is None or set(old_support) != set(new_support):
        return False
    patterns = every_case(old_support)
    results = []
    for design, net, found in ((old_design, old_net, old_support), (new_design, new_net, new_support)):
        simulator = Simulator(library, *design)
        for key, boundary in found.items():
            simulator.values[boundary] = patterns[key]
        results.append(simulator.value(net))
    return results[0] == results[1]


# ENDPOINTS
# Register and clock-gate inputs, macro inputs and output ports, each under a name that both
# netlists share.
def endpoints(ports, cells, library):
    points = {}
    for name, (master, pins) in cells.items():
        if master.startswith("fake"):
            for pin, net in pins.items():
                if pin.split("[")[0] not in MACRO_OUTPUTS and pin not in ("clk", "rclk", "wclk"):
                    points[f"{name}/{pin}"] = net
        elif master.startswith(("DFF", "SDF")):
            points[f"{name}/D"] = pins["D"]
        elif master.startswith("ICG"):
            points[f"{name}/ENA"] = pins["ENA"]
    for port, (direction, width) in ports.items():
        if direction != "output":
            continue
        if width:
            high, low = [int(v) for v in width[1:-1].split(":")]
            for bit in range(low, high + 1):
                points[f"port:{port}[{bit}]"] = f"{port}[{bit}]"
        else:
            points[f"port:{port}"] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--allow", action="append", default=[], help="pattern of the registers that may change")
    parser.add_argument("--database", required=True, help="DEF of the database that the cones go into")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    LIBRARY.update(library)
    old_ports, old_cells, old_drivers, _ = read_netlist(args.old, library)
    new_ports, new_cells, new_drivers, _ = read_netlist(args.new, library)
    if old_ports != new_ports:
        fail("the two netlists have different ports")
    old_sequential = {n: c[0][:3] for n, c in old_cells.items() if is_sequential(c[0])}
    new_sequential = {n: c[0][:3] for n, c in new_cells.items() if is_sequential(c[0])}
    if set(old_sequential) != set(new_sequential):
        added = sorted(set(new_sequential) - set(old_sequential))[:5]
        removed = sorted(set(old_sequential) - set(new_sequential))[:5]
        fail(f"registers, clock gates or macros differ by name: new {added}, gone {removed}")

    old_sim = Simulator(library, old_ports, old_cells, old_drivers)
    new_sim = Simulator(library, new_ports, new_cells, new_drivers)
    old_points = endpoints(old_ports, old_cells, library)
    new_points = endpoints(new_ports, new_cells, library)
    if set(old_points) != set(new_points):
        fail("the endpoints of the two netlists differ")

    # CHANGED ENDPOINTS
    # Patterns find the endpoints whose function changed. One that differs only under rare inputs
    # would be missed here; the equivalence check of the routed netlist against the patched
    # synthesis then fails.
    structure = Structure(library)
    old_design = (old_ports, old_cells, old_drivers)
    new_design = (new_ports, new_cells, new_drivers)
    changed = []
    for point in sorted(new_points):
        if old_sim.value(old_points[point]) != new_sim.value(new_points[point]):
            changed.append(point)
    if not changed:
        fail("no endpoint changed function, so there is nothing to copy")
    outside = [p for p in changed if not any(fnmatch.fnmatchcase(p.split("/")[0], a) for a in args.allow)]
    if outside:
        fail(f"{len(outside)} changed endpoints lie outside {args.allow}, first {outside[0]}")
    for point in changed:
        if not point.endswith("/D"):
            fail(f"changed endpoint {point} is not a register's data input")

    # EXISTING NETS
    # A net of the database stands for a net of the new netlist, so the copied cones stop there, when
    # its cone has the same structure, or when both cones rest on the same ten boundary nets or fewer
    # and agree in every case. Register and macro outputs and ports are always taken as they are.
    # Equal patterns alone are not enough: over 1,024 random patterns a masked key bit matched a net
    # that differs from it only while a rare select is set.
    database_nets = read_def_nets(args.database)
    by_structure = defaultdict(list)
    by_signature = defaultdict(list)
    for net in old_drivers:
        cell = old_drivers[net][0]
        if net in database_nets and not is_sequential(old_cells[cell][0]):
            by_structure[structure.of(old_design, net)].append(net)
            by_signature[tuple(old_sim.value(net))].append(net)

    copied = set()
    reached = {}
    order = []

    def resolve(net):
        if net in reached:
            return reached[net]
        key = boundary_key(net, new_ports, new_cells, new_drivers)
        if key is not None:
            if key[0] == "undriven":
                fail(f"net {net} of the new netlist has no driver")
            reached[net] = key
            return key
        shape = structure.of(new_design, net)
        if shape in by_structure:
            reached[net] = ("net", sorted(by_structure[shape]))
            return reached[net]
        proved = [old for old in sorted(by_signature.get(tuple(new_sim.value(net)), []))
                  if same_function(library, old_design, old, new_design, net)]
        if proved:
            reached[net] = ("net", proved)
            return reached[net]
        reached[net] = ("new", net)
        cell, _ = new_drivers[net]
        if cell not in copied:
            copied.add(cell)
            master, pins = new_cells[cell]
            for pin in library[master]["inputs"]:
                resolve(pins[pin])
            order.append(cell)
        return reached[net]

    for point in changed:
        resolve(new_points[point])

    def reference(net):
        kind, value = reached[net]
        if kind == "const":
            return f"const {value}"
        if kind == "port":
            return f"port {value}"
        if kind == "pin":
            return f"pin {value}"
        if kind == "net":
            return "net " + " ".join(value)
        return f"new {value}"

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco_cones.py from {args.old} and {args.new}\n")
        for cell in order:
            master, pins = new_cells[cell]
            out.write(f"cell {cell} {master}\n")
            for pin in library[master]["inputs"]:
                out.write(f"input {cell} {pin} {reference(pins[pin])}\n")
            for pin in library[master]["outputs"]:
                if pins.get(pin):
                    out.write(f"output {cell} {pin} {pins[pin]}\n")
        for point in changed:
            inst, pin = point.split("/")
            out.write(f"endpoint {inst} {pin} {reference(new_points[point])}\n")
    kinds = defaultdict(int)
    for kind, _ in reached.values():
        kinds[kind] += 1
    print(f"eco_cones: {len(changed)} changed register inputs, {len(order)} cells to copy; cone inputs: "
          + ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds)))
    registers = sorted({re.sub(r"\[\d+\]\$.*", "", p.split("/")[0]) for p in changed})
    for register in registers:
        count = sum(1 for p in changed if p.startswith(register + "["))
        print(f"eco_cones: changed {register} ({count} bits)")


if __name__ == "__main__":
    main()
