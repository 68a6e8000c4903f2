#!/bin/sh
# Compares the derivative's patched sources with release 1.2's. Only the store wrapper, which the
# store proof covers, and the ID lines of the register map and the bench may differ, so that every
# other unit, the bucket address among them, is release 1.2's.
set -eu

release=$1
derivative=$2

# ALLOWED DIFFERENCES
for folder in rtl tb model; do
  for file in $(cd "$release" && find $folder -type f | sort) $(cd "$derivative" && find $folder -type f | sort); do
    if [ ! -f "$release/$file" ] || [ ! -f "$derivative/$file" ]; then
      echo "same function: FAIL, $file is in only one of the two source trees"
      continue
    fi
    case $file in
      rtl/sram_256x128.sv) continue ;;
      rtl/config_regs.sv) allowed='localparam logic \[31:0\] ID_VALUE = ' ;;
      tb/oloron_atcam_tb.sv) allowed='if \(id\[31:8\] != 24.h0A7C[0-9A-F]{2} \|\| id\[7:0\] < 1 \|\| id\[7:0\] > 3\) begin' ;;
      *) allowed='' ;;
    esac
    changed=$(diff "$release/$file" "$derivative/$file" | grep '^[<>]' || true)
    if [ -z "$changed" ]; then
      continue
    fi
    if [ -n "$allowed" ] && [ "$(echo "$changed" | wc -l)" -eq 2 ] && ! echo "$changed" | grep -Ev "^[<>] +$allowed" > /dev/null; then
      echo "same function: $file differs only in its ID line"
      continue
    fi
    echo "same function: FAIL, $file differs beyond what the derivative may change:"
    echo "$changed" | head -6
  done
done | sort -u > "$derivative.same_function.log"
cat "$derivative.same_function.log"
if grep -q FAIL "$derivative.same_function.log"; then
  exit 1
fi
echo "same function: PASS, $derivative differs from $release only in the store wrapper and the ID lines"
