#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${S45_STORE_BUILD:-$root/build/s45_store_proof}
rm -rf "$build"
mkdir -p "$build"

# TWO-STATE MODELS
# The proof reads the macro models with every $isunknown as false and !== as !=, since the
# equivalence tools have no unknown value. What the models do on an unknown enable, write or
# address is therefore not compared.
for model in fakeram_256x128 fakeram_256x64; do
  sed -e 's/\$isunknown([a-z_]*)/1'"'"'b0/g' -e 's/!==/!=/g' "$root/macros/$model.sv" > "$build/$model.sv"
  if grep -q -e 'isunknown' -e '!==' "$build/$model.sv"; then
    echo "s45 store: the two-state copy of $model still reads unknown values" >&2
    exit 1
  fi
done
cp "$root/rtl/sram_256x128.sv" "$build/gold.sv"
cp "$root/s45/rtl/sram_256x128.sv" "$build/gate.sv"

# SWAPPED HALVES
# The low macro takes bits 127:64 and the high one bits 63:0, which must fail.
sed -e 's/\[63:0\]/[HALF]/g' -e 's/\[127:64\]/[63:0]/g' -e 's/\[HALF\]/[127:64]/g' "$build/gate.sv" > "$build/swapped.sv"
changed=$(diff "$build/gate.sv" "$build/swapped.sv" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
  echo "s45 store: swapped.sv differs from gate.sv in $changed lines, expected 4" >&2
  exit 1
fi

# RUNS
for gate in gate swapped; do
  STORE_WORK=$build STORE_GATE=$gate.sv yosys -q -l "$build/$gate.log" -c "$here/proof.tcl" > "$build/$gate.out" 2>&1 &
  echo $! > "$build/$gate.pid"
done
status=0
wait "$(cat "$build/gate.pid")" || status=$?
if [ "$status" -ne 0 ] || ! grep -q 'Equivalence successfully proven' "$build/gate.log"; then
  tail -5 "$build/gate.out" >&2
  echo "s45 store: FAIL, the two-macro store is not proved equal to the 256x128 store (see $build/gate.log)"
  exit 1
fi
echo "s45 store: PASS, the two-macro store equals the 256x128 store at its ports ($(grep -m1 -o "[0-9]* are proven" "$build/gate.log") matched bits and outputs)"
status=0
wait "$(cat "$build/swapped.pid")" || status=$?
if [ "$status" -eq 0 ] || ! grep -q 'unproven' "$build/swapped.log"; then
  tail -5 "$build/swapped.out" >&2
  echo "s45 store: FAIL, the store with swapped halves was not refuted (see $build/swapped.log)"
  exit 1
fi
echo "s45 store: the store with swapped halves fails, as it must ($(grep -m1 -o '[0-9]* unproven' "$build/swapped.log") matched bits and outputs)"
