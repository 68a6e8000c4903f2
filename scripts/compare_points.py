#!/usr/bin/env python3
"""List the compare points of a unit that differ between two cut netlists.

The netlists are those that checks/netlist_equiv.sh writes (golden.v and candidate.v). A wrapper
gives one XOR output for each output port whose name holds the unit's name, the open synthesis tool
makes it an AIG, and SAT sweeping reduces every equal pair to constant 0.
"""
import argparse
import os
import re
import subprocess
import sys


def wrapper(golden, unit, path):
    text = open(golden).read()
    declared = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w\\\[\]$.]+)\s*;", text, re.M):
        declared[match.group(3)] = (match.group(1), match.group(2) or "")
    inputs = [name for name, (kind, _) in declared.items() if kind == "input"]
    outputs = [name for name, (kind, _) in declared.items() if kind == "output" and unit in name]
    if not outputs:
        sys.exit(f"compare_points: FAIL, no output of {golden} names {unit}")
    lines = ["module pairs(" + ", ".join(inputs + ["d_" + name for name in outputs]) + ");"]
    lines += [f"  input {declared[name][1]} {name};" for name in inputs]
    for name in outputs:
        width = declared[name][1]
        lines += [f"  output {width} d_{name};", f"  wire {width} g_{name}, c_{name};",
                  f"  assign d_{name} = g_{name} ^ c_{name};"]
    for side, module in (("g", "golden"), ("c", "candidate")):
        ports = [f".{name}({name})" for name in inputs] + [f".{name}({side}_{name})" for name in outputs]
        lines.append(f"  {module} u_{module}({', '.join(ports)});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return len(outputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cut", required=True, help="folder of checks/netlist_equiv.sh")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = args.out
    os.makedirs(folder, exist_ok=True)
    count = wrapper(f"{args.cut}/golden.v", args.unit, f"{folder}/pairs.v")
    script = f"""script {args.cut}/read.ys
read_verilog -noblackbox {args.cut}/golden.v
rename oloron_atcam golden
read_verilog -noblackbox {args.cut}/candidate.v
rename oloron_atcam candidate
read_verilog {folder}/pairs.v
hierarchy -top pairs
proc
flatten
opt_clean
techmap
aigmap
opt_clean
write_aiger -map {folder}/pairs.map {folder}/pairs.aig
"""
    open(f"{folder}/pairs.ys", "w").write(script)
    environment = dict(os.environ, TMPDIR="/tmp")
    run = subprocess.run(["yosys", "-q", "-l", f"{folder}/yosys.log", f"{folder}/pairs.ys"], env=environment,
                         stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=1800)
    if run.returncode != 0:
        sys.exit(f"compare_points: FAIL, the wrapper was not built, see {folder}/yosys.log")
    abc = f"read {folder}/pairs.aig; strash; fraig; write_aiger {folder}/swept.aig"
    run = subprocess.run(["yosys-abc", "-c", abc], env=environment, stdout=subprocess.DEVNULL,
                         stderr=subprocess.DEVNULL, timeout=1800)
    if run.returncode != 0 or not os.path.exists(f"{folder}/swept.aig"):
        sys.exit("compare_points: FAIL, the sweep did not run")

    with open(f"{folder}/swept.aig", "rb") as handle:
        header = handle.readline().split()
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(outputs)]
    names = {}
    for line in open(f"{folder}/pairs.map"):
        words = line.split()
        if words[0] == "output":
            names[int(words[1])] = words[-1]
    if outputs != count:
        sys.exit(f"compare_points: FAIL, {outputs} outputs in the sweep for {count} points")
    differing = [names[index][2:] for index, literal in enumerate(literals) if literal != 0]
    for name in differing:
        print(f"compare_points: differs {name}")
    print(f"compare_points: {len(differing)} of {count} points of {args.unit} differ or are not proved equal")


if __name__ == "__main__":
    main()
