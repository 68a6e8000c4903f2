#!/usr/bin/env python3
"""Copies a netlist with one lockup latch taken out and its D net joined to its Q net."""
import re
import sys

source, latch, target = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"\n\s*DL[LH]x\d+_ASAP7_75t_\w+\s+" + re.escape(latch) + r"\s*\((.*?)\);", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"remove_lockup: no latch {latch} in {source}")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
text = text[:match.start()] + text[match.end():]
position = text.rindex("endmodule")
text = text[:position] + f" assign {pins['Q']} = {pins['D']};\n" + text[position:]
open(target, "w").write(text)
print(f"remove_lockup: {latch} taken out, {pins['Q']} now driven by {pins['D']}")
