#!/usr/bin/env bash
set -uo pipefail

script=$1
log=$2
shift 2

status=0
if [ -z "${LAYOUT:-}" ]; then
  echo "layout check: no layout tool command given" > "$log"
  status=1
else
  timeout 1800 $LAYOUT "$script" > "$log" 2>&1 || status=1
fi
grep -E '^([a-z_]+: |  )' "$log"

# A check that printed no verdict did not run.
for name in "$@"; do
  if ! grep -qE "^$name: " "$log"; then
    echo "$name: FAIL, no result from $script, see $log"
    status=1
  fi
done
exit $status
