#!/bin/sh
# Runs each make target in order, stops at the first failure, and closes with a count.
passed=0
failed=0
for target in "$@"; do
  echo "== $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    echo "== $target passed in $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: $target failed"
    break
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
