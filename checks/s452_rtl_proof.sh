#!/usr/bin/env bash
set -uo pipefail

# Proves that S45 1.2's RTL equals S45's except in the next state of RESPONSE_TIMEOUT and the read
# data of an ID read. Every other RTL file must be the same byte for byte.
release=$1
derivative=$2
folder=$3

fail() {
  echo "s452 rtl proof: FAIL, $1"
  exit 1
}

command -v yosys > /dev/null || fail "yosys is not installed"
[ -d "$release/rtl" ] || fail "no RTL in $release"
[ -d "$derivative/rtl" ] || fail "no RTL in $derivative"
rm -rf "$folder"
mkdir -p "$folder" || fail "cannot make $folder"

# OTHER FILES UNCHANGED
if ! diff -r --exclude=config_regs.sv "$release/rtl" "$derivative/rtl" > "$folder/other_files.diff"; then
  head -20 "$folder/other_files.diff"
  fail "RTL files other than config_regs.sv differ"
fi
[ -f "$release/rtl/config_regs.sv" ] || fail "no config unit in $release"
[ -f "$derivative/rtl/config_regs.sv" ] || fail "no config unit in $derivative"
echo "s452 rtl proof: every RTL file but config_regs.sv is the same"

# CONFIG UNITS
cp "$release/rtl/config_regs.sv" "$folder/s45_config_regs.sv"
cp "$derivative/rtl/config_regs.sv" "$folder/s452_config_regs.sv"
cp checks/s452_rtl_proof.ys "$folder/proof.ys"
(cd "$folder" && timeout 900 yosys -q -l proof.log proof.ys > /dev/null 2>&1)
status=$?
[ -f "$folder/proof.log" ] || fail "no proof log"
grep -E '^(ERROR|SAT |Final proof)' "$folder/proof.log" | sed 's/^/  /'
[ $status -eq 124 ] && fail "the proof ran out of time"
[ $status -eq 0 ] || fail "see $folder/proof.log"
[ "$(grep -c 'SAT proof finished - no model found: SUCCESS' "$folder/proof.log")" -eq 4 ] || fail "not every case was proved"
[ "$(grep -c 'SAT proof finished - model found: FAIL' "$folder/proof.log")" -eq 2 ] || fail "a change was not seen"
echo "s452 rtl proof: PASS, config_regs.sv differs only in the time-out's next state and the ID read"
