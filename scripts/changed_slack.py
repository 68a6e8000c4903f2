#!/usr/bin/env python3
"""Worst setup and hold slack of S45 1.2's changed endpoints in two sign-off folders, at SS and FF.

Runs scripts/changed_slack.tcl in the timer once for each folder and corner, and prints the worst
setup and hold slack of the time-out register's ten changed bits and of the ID read bit. It stops
with an error when a folder, a corner or an endpoint is missing.
"""
import os
import subprocess
import sys


def run(folder, corner):
    if not os.path.isdir(os.path.join(folder, "timing", "func", corner)):
        sys.exit(f"changed_slack: no {corner} timing in {folder}: run make signoff first")
    env = dict(os.environ, SO_DIR=folder, SO_CORNER=corner)
    out = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                          "scripts/changed_slack.tcl"], env=env, capture_output=True, text=True)
    rows = [line.split() for line in out.stdout.splitlines() if line.startswith("CHANGED ") and " slack " in line]
    if out.returncode != 0 or len(rows) != 22:
        sys.exit(f"changed_slack: {folder} {corner}: exit {out.returncode}, {len(rows)} of 22 paths\n{out.stdout[-2000:]}")
    return rows


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit("usage: changed_slack.py SIGNOFF_FOLDER ...")
    for folder in folders:
        for corner, kind in (("SS", "setup"), ("FF", "hold"), ("SS", "hold"), ("FF", "setup")):
            rows = [r for r in run(folder, corner) if r[2] == kind]
            for group, test in (("response_timeout_q[9:0]", "response_timeout_q"), ("rdata_q[8]", "rdata_q")):
                worst = min((r for r in rows if test in r[3]), key=lambda r: float(r[5]))
                print(f"changed_slack: {folder} {corner} {kind} {group} {float(worst[5]):+.1f} ps "
                      f"at {worst[3]} from {worst[8]}")


if __name__ == "__main__":
    main()
