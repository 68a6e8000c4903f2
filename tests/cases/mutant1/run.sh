#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${MUTANT_RTL:-$here/../../../rtl}" && pwd)
build=${MUTANT1_BUILD:-$(cd "$here/../../.." && pwd)/build/mutant1}
source=$build/src
. "$here"/proof_steps.sh
rm -rf "$source" "$build"/run_*
mkdir -p "$source"

# SOURCES
cp "$here"/global_step.v "$here"/*.sv "$here"/mutant1.sby "$source"/
cp "$rtl"/clock_gate.sv "$rtl"/sync_2ff.sv "$source"/

cut_lane_assertions "$rtl"/rx_lane.sv "$source"/rx_lane.sv

# MUTANTS
# Mutant 1 holds !write_stopped at 1 in drop_block. The observable mutant holds running at 1 in
# overflow_event and must be caught.
sed -e 's/^module rx_lane /module rx_lane_mutant /' \
    -e '/assign drop_block = /s/!write_stopped/1'"'"'b1/' \
    "$source"/rx_lane.sv > "$source"/rx_lane_mutant.sv
sed -e 's/^module rx_lane /module rx_lane_mutant /' \
    -e '/assign overflow_event = /s/running && /1'"'"'b1 \&\& /' \
    "$source"/rx_lane.sv > "$source"/rx_lane_observable.sv
for mutant in rx_lane_mutant rx_lane_observable; do
  changed=$(diff "$source"/rx_lane.sv "$source"/$mutant.sv | grep -c '^>' || true)
  if [ "$changed" -ne 2 ]; then
    echo "mutant1: $mutant.sv differs from rx_lane.sv in $changed lines, expected 2" >&2
    exit 1
  fi
done

# RUNS
must_pass="merged event"
must_fail="merged_observable observable event_observable event_free_clocks event_uncertain event_toggles"
cd "$source"
sby -f -j "${MUTANT1_JOBS:-4}" --prefix "$build/run" mutant1.sby $must_pass $must_fail > "$build/run.log" 2>&1 || true

# RESULTS
check_results "$build/run" "$must_pass" "$must_fail"
