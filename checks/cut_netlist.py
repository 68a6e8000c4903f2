#!/usr/bin/env python3
import re
import sys

# A synthesized or routed netlist as logic alone: registers, clock gates and macros are cut into
# ports named after their instance and pin, physical cells go, scan is held off and its outputs are
# dropped. Two netlists with the same registers then compare as combinational logic.
source, target = sys.argv[1], sys.argv[2]
text = re.sub(r"/\*.*?\*/", "", open(source).read(), flags=re.S)
head_end = text.index(");", text.index("module")) + 2
head, body = text[:head_end], text[head_end:]

instance = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
cut_masters = ("DFF", "SDF", "ICG", "fake")
cut_outputs = ("QN", "Q", "GCLK", "rd_out", "rdata_out")
held_pins = ("SI", "SE")
physical = ("TAPCELL", "FILLER", "DECAP")
lockups = ("DLL",)

inputs, outputs, lines, kept, lockup_nets = [], [], [], [], []
position = 0
for match in instance.finditer(body):
    master, name, connections = match.group(2), match.group(3), match.group(4)
    if master in ("input", "output", "wire", "assign", "module"):
        continue
    kept.append(body[position:match.start()])
    position = match.end()
    if master.startswith(physical):
        continue
    # A lockup latch drives only a scan input, which is held, so it goes with the rest of scan.
    if master.startswith(lockups):
        for pin, net in connection.findall(connections):
            if pin == "Q":
                lockup_nets.append(net.strip())
        continue
    if not master.startswith(cut_masters):
        kept.append(match.group(0))
        continue
    # A register that drives nothing, such as a spare flop, is no part of the logic.
    driven = [net.strip() for pin, net in connection.findall(connections) if pin in cut_outputs]
    if not any(driven):
        continue
    base = re.sub(r"\W", "_", name.lstrip("\\"))
    for pin, net in connection.findall(connections):
        net = net.strip()
        nets = [n.strip() for n in net[1:-1].split(",")] if net.startswith("{") else [net]
        for index, bit_net in enumerate(nets):
            port = f"cut_{base}__{pin}_{len(nets) - 1 - index}"
            if pin in cut_outputs:
                if bit_net:
                    inputs.append(port)
                    lines.append(f"  input {port};\n  assign {bit_net} = {port};\n")
            elif pin not in held_pins or master.startswith("fake"):
                outputs.append(port)
                driver = bit_net if bit_net else "1'b0"
                lines.append(f"  output {port};\n  assign {port} = {driver};\n")
kept.append(body[position:])
body = "".join(kept)
# Buffers and inverters after a lockup latch go with it, and nothing else may read it.
scan_nets = set(lockup_nets)
changed = True
while changed:
    changed = False
    for match in list(instance.finditer(body)):
        master, connections = match.group(2), match.group(4)
        pins = {pin: net.strip() for pin, net in connection.findall(connections)}
        if pins.get("A") in scan_nets and master.startswith(("BUF", "HB", "INV", "CKINV")):
            scan_nets.add(pins.get("Y"))
            body = body.replace(match.group(0), "", 1)
            changed = True
            break
for net in sorted(scan_nets):
    pins = re.findall(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)", body)
    if not net or pins:
        sys.exit(f"cut_netlist: FAIL, {source}: lockup latch output {net} reaches pins {pins}, not only scan inputs")

# SCAN
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r",\s*scan_en\b", "", head)
body, outs = re.subn(r"^\s*output\s*\[31:0\]\s*scan_out;\s*$", "  wire [31:0] scan_out;", body, flags=re.M)
body, ins = re.subn(r"^\s*input\s+scan_en;\s*$", "  wire scan_en;\n  assign scan_en = 1'b0;", body, flags=re.M)
if outs != 1 or ins != 1:
    sys.exit(f"cut_netlist: FAIL, {source} does not declare scan_en and scan_out as expected")

head = head[:-2] + "".join(f", {port}" for port in inputs + outputs) + ");"
open(target, "w").write(head + "\n" + "".join(lines) + body)
print(f"cut_netlist: {source}: {len(inputs)} register, clock gate and macro outputs, {len(outputs)} of their inputs")
