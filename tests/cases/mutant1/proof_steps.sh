# Steps that the mutant proofs share, sourced by their run scripts.

# The lane's own concurrent assertions are cut off, since the formal front end does not read them.
# Only assertion statements may go with them.
cut_lane_assertions() {
  lane_rtl=$1
  lane_out=$2
  statements=$(sed -n '/^  \/\/ ASSERTIONS/,/^endmodule/p' "$lane_rtl" \
    | grep -v -e '^ *//' -e '^endmodule' | tr '\n' ' ' | tr ';' '\n' | grep -c '[^ ]' || true)
  asserts=$(sed -n '/^  \/\/ ASSERTIONS/,/^endmodule/p' "$lane_rtl" \
    | grep -v -e '^ *//' -e '^endmodule' | tr '\n' ' ' | tr ';' '\n' | grep -c '^ *[a-z_]*: assert property' || true)
  if [ "$statements" -eq 0 ] || [ "$statements" -ne "$asserts" ]; then
    echo "proof: the cut section of $lane_rtl holds more than assertions" >&2
    exit 1
  fi
  sed '/^  \/\/ ASSERTIONS/,/^endmodule/{/^endmodule/!d}' "$lane_rtl" > "$lane_out"
}

# Every task must end as listed: a task with no status, or an undecided one, fails the script.
check_results() {
  run_prefix=$1
  must_pass=$2
  must_fail=$3
  result=0
  for task in $must_pass; do
    status=$(cut -d' ' -f1 "${run_prefix}_$task/status" 2>/dev/null || echo MISSING)
    echo "$task: $status (must pass)"
    [ "$status" = PASS ] || result=1
  done
  for task in $must_fail; do
    status=$(cut -d' ' -f1 "${run_prefix}_$task/status" 2>/dev/null || echo MISSING)
    echo "$task: $status (must fail)"
    [ "$status" = FAIL ] || result=1
  done
  return $result
}
