#!/usr/bin/env bash
set -uo pipefail

# Proves two netlists with the same registers, clock gates and macros equal as logic: every register
# data and clock input, clock gate input, macro input and output port, with scan held off.
golden=$1
candidate=$2
folder=$3
nldm=${FLOW_HOME:-}/platforms/asap7/lib/NLDM

fail() {
  echo "netlist_equiv: FAIL, $1"
  exit 1
}

command -v yosys > /dev/null || fail "yosys is not installed"
command -v yosys-abc > /dev/null || fail "yosys-abc is not installed"
[ -f "$golden" ] || fail "no netlist $golden"
[ -f "$candidate" ] || fail "no netlist $candidate"
rm -rf "$folder"
mkdir -p "$folder" || fail "cannot make $folder"

# LOGIC ALONE
python3 checks/cut_netlist.py "$golden" "$folder/golden.v" || fail "cannot cut $golden"
python3 checks/cut_netlist.py "$candidate" "$folder/candidate.v" || fail "cannot cut $candidate"

# CELL FUNCTIONS
# The kit's clock gates have no function in Liberty, but they are cut, so none is needed.
: > "$folder/read.ys"
for vt in LVT RVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    zcat "$nldm/asap7sc7p5t_$group.lib.gz" > "$folder/$group.lib" || fail "no Liberty $group"
    echo "read_liberty -ignore_miss_func $folder/$group.lib" >> "$folder/read.ys"
  done
done

# MITER
cat > "$folder/miter.ys" <<SCRIPT
script $folder/read.ys
read_verilog -noblackbox $folder/golden.v
rename oloron_atcam golden
read_verilog -noblackbox $folder/candidate.v
rename oloron_atcam candidate
hierarchy -check
proc
flatten golden candidate
miter -equiv -flatten golden candidate miter
hierarchy -top miter
techmap
aigmap
opt_clean
write_aiger -map $folder/miter.map $folder/miter.aig
SCRIPT
TMPDIR=/tmp timeout 1800 yosys -q -l "$folder/yosys.log" "$folder/miter.ys" > /dev/null 2>&1 \
  || fail "the miter was not built (ports differ, or a cell has no model), see $folder/yosys.log"

# PROOF
TMPDIR=/tmp timeout 1800 yosys-abc -c "read $folder/miter.aig; print_stats; iprove; write_cex -n $folder/cex.txt" \
  > "$folder/abc.log" 2>&1 || fail "the solver did not run, see $folder/abc.log"
sed 's/\x1b\[[0-9;]*m//g' "$folder/abc.log" | grep -h "i/o =" | sed 's/^/netlist_equiv: miter /'
if grep -q "^UNSATISFIABLE" "$folder/abc.log" || grep -q "Networks are equivalent" "$folder/abc.log"; then
  echo "netlist_equiv: PASS, $candidate equals $golden at every register, clock gate, macro and output port"
  exit 0
fi
if grep -q "^SATISFIABLE" "$folder/abc.log"; then
  fail "the netlists differ; inputs of a difference in $folder/cex.txt, names in $folder/miter.map"
fi
fail "the solver gave no answer, see $folder/abc.log"
