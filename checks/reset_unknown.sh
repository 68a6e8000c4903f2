#!/usr/bin/env bash
set -uo pipefail

folder=$1
root=${2:-.}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "reset_unknown: FAIL, $1"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command given"
compgen -G "$cells/asap7sc7p5t_*.v" > /dev/null || fail "no kit cell models under $cells"
mkdir -p "$folder" || fail "cannot make $folder"

# SOURCES
# The RTL instantiates a few kit cells, whose models are read from the kit.
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
{
  ls "$cells"/asap7sc7p5t_*.v
  ls macros/*.sv
  for file in $rtl; do
    [ -f "$root/$file" ] || exit 1
    echo "$root/$file"
  done
  echo tests/cases/reset_unknown_tb.sv
} > "$folder/files.f" || fail "a source is missing under $root or $cells"

# RUN
timeout 600 $SIMULATE "$folder/files.f" > "$folder/reset_unknown.log" 2>&1
status=$?
grep '^RESET' "$folder/reset_unknown.log"
errors=$(grep -c '^ERROR' "$folder/reset_unknown.log")
if [ "$errors" -gt 0 ]; then
  grep -m 3 '^ERROR' "$folder/reset_unknown.log"
  echo "$errors errors from the simulation"
fi
if [ $status -ne 0 ] || ! grep -q '^RESET PASS' "$folder/reset_unknown.log"; then
  fail "RTL under $root, exit $status, see $folder/reset_unknown.log"
fi
echo "reset_unknown: PASS, RTL under $root, every control output known after each of the 19 resets"
