#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../../rtl" && pwd)
shared=$(cd "$here/../mutant1" && pwd)
build=${MUTANT102_BUILD:-$(cd "$here/../../.." && pwd)/build/mutant102}
source=$build/src
rm -rf "$source" "$build"/run_*
mkdir -p "$source"

# SOURCES
# The environment, the macro model and the global-step primitives are those of the mutant 1 proof.
cp "$shared"/global_step.v "$shared"/environment.sv "$shared"/models.sv "$source"/
cp "$here"/miter.sv "$here"/invariant.sv "$here"/mutant102.sby "$source"/
cp "$rtl"/clock_gate.sv "$rtl"/sync_2ff.sv "$source"/

# The lane's own concurrent assertions are cut off, since the formal front end does not read them.
# Only assertion statements may go with them.
statements=$(sed -n '/^  \/\/ ASSERTIONS/,/^endmodule/p' "$rtl"/rx_lane.sv \
  | grep -v -e '^ *//' -e '^endmodule' | tr '\n' ' ' | tr ';' '\n' | grep -c '[^ ]' || true)
asserts=$(sed -n '/^  \/\/ ASSERTIONS/,/^endmodule/p' "$rtl"/rx_lane.sv \
  | grep -v -e '^ *//' -e '^endmodule' | tr '\n' ' ' | tr ';' '\n' | grep -c '^ *[a-z_]*: assert property' || true)
if [ "$statements" -eq 0 ] || [ "$statements" -ne "$asserts" ]; then
  echo "mutant102: the cut section of rx_lane.sv holds more than assertions" >&2
  exit 1
fi
sed '/^  \/\/ ASSERTIONS/,/^endmodule/{/^endmodule/!d}' "$rtl"/rx_lane.sv > "$source"/rx_lane.sv

# MUTANTS
# Mutant 102 holds clear_request_q at 1 in pair_clear, so the read pointer group is also cleared
# while the acknowledge falls after the request. The tail proof shows that the lane already holds
# the cleared values there and neither reads nor rewinds, and the cover shows that the tail is
# reached. The running copy drops !clear_ack_core from running, which lets the core read while the
# acknowledge falls, and must fail it. The observable mutant holds pair_clear at 0, so the read
# pointers are never cleared, and must show at the lane's pins.
sed -e 's/^module rx_lane /module rx_lane_mutant /' \
    -e '/assign pair_clear = /s/clear_request_q \&\& clear_ack_core/1'"'"'b0/' \
    "$source"/rx_lane.sv > "$source"/rx_lane_stuck.sv
sed -e '/assign running = /s/ \&\& !clear_ack_core//' "$source"/rx_lane.sv > "$source"/rx_lane_running.sv
for changed_copy in rx_lane_stuck:2 rx_lane_running:1; do
  copy=${changed_copy%:*}
  expected=${changed_copy#*:}
  changed=$(diff "$source"/rx_lane.sv "$source"/$copy.sv | grep -c '^>' || true)
  if [ "$changed" -ne "$expected" ]; then
    echo "mutant102: $copy.sv differs from rx_lane.sv in $changed lines, expected $expected" >&2
    exit 1
  fi
done

# RUNS
must_pass="tail tail_cover"
must_fail="tail_running observable"
cd "$source"
sby -f -j "${MUTANT102_JOBS:-4}" --prefix "$build/run" mutant102.sby $must_pass $must_fail > "$build/run.log" 2>&1 || true

# RESULTS
result=0
for task in $must_pass; do
  status=$(cut -d' ' -f1 "$build/run_$task/status" 2>/dev/null || echo MISSING)
  echo "$task: $status (must pass)"
  [ "$status" = PASS ] || result=1
done
for task in $must_fail; do
  status=$(cut -d' ' -f1 "$build/run_$task/status" 2>/dev/null || echo MISSING)
  echo "$task: $status (must fail)"
  [ "$status" = FAIL ] || result=1
done
exit $result
