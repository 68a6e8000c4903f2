#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${MUTANT_RTL:-$here/../../../rtl}" && pwd)
shared=$(cd "$here/../mutant1" && pwd)
build=${MUTANT102_BUILD:-$(cd "$here/../../.." && pwd)/build/mutant102}
source=$build/src
. "$shared"/proof_steps.sh
rm -rf "$source" "$build"/run_*
mkdir -p "$source"

# SOURCES
# The environment, the macro model, the global-step primitives and the two-copy miter are those of
# the mutant 1 proof.
cp "$shared"/global_step.v "$shared"/environment.sv "$shared"/models.sv "$shared"/miter.sv "$source"/
cp "$here"/invariant.sv "$here"/mutant102.sby "$source"/
cp "$rtl"/clock_gate.sv "$rtl"/sync_2ff.sv "$source"/

cut_lane_assertions "$rtl"/rx_lane.sv "$source"/rx_lane.sv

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
check_results "$build/run" "$must_pass" "$must_fail"
