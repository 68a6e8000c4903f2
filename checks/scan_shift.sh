#!/usr/bin/env bash
set -uo pipefail

netlist=$1
folder=$2
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command given"
compgen -G "$cells/asap7sc7p5t_*.v" > /dev/null || fail "no kit cell models under $cells"
[ -f "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$folder" || fail "cannot make $folder"

# NETLIST
# The kit's models come in one threshold only, and the others share their function, so the copy
# names every cell by its regular-threshold twin. Spare flops stay out of the chains.
sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' "$netlist" > "$folder/netlist.v" || fail "cannot copy the netlist"
flops=$(grep -E '^\s+SDFH\w+_ASAP7_75t_\w+ ' "$folder/netlist.v" | grep -cv ' spare_')
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"

# SOURCES
{
  ls "$cells"/asap7sc7p5t_*.v "$cells/empty.v"
  ls macros/*.sv
  echo "$folder/netlist.v"
  echo tests/cases/scan_shift_tb.sv
} > "$folder/files.f" || fail "kit cell models missing under $cells"

# RUN
timeout 900 $SIMULATE "$folder/files.f" +scan_flops="$flops" +skew_ps="${SCAN_SKEW_PS:-1000}" > "$folder/scan_shift.log" 2>&1
status=$?
grep '^SCAN' "$folder/scan_shift.log" | grep -v ' flops$' > "$folder/summary.txt"
cat "$folder/summary.txt"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$folder/scan_shift.log"; then
  fail "$netlist, exit $status, see $folder/scan_shift.log"
fi
lengths=$(grep -oE 'chain [0-9]+: [0-9]+ flops, skew [0-9]+ ps' "$folder/scan_shift.log" | awk '{print $3}' | sort -n | uniq -c |
  awk '{printf "%s%d x %d", (NR > 1 ? ", " : ""), $1, $2}')
echo "scan_shift: PASS, $netlist, $flops flops in chains of $lengths"
