#!/usr/bin/env bash
# ============================================================================
# scripts/run_steps.sh
# Runs make targets in turn and counts the results
# ============================================================================
set -u

log_dir="${BUILD:-build}/ci"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
    result="pass"
    passed=$((passed + 1))
  else
    result="FAIL"
    failed=$((failed + 1))
    failures+=("$target")
  fi
  echo "$result $target ($(( $(date +%s) - start )) s, log $log_dir/$target.log)"
  if [ "$result" = "FAIL" ]; then
    tail -n 25 "$log_dir/$target.log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
