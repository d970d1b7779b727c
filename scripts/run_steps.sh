#!/usr/bin/env bash
# ============================================================================
# scripts/run_steps.sh
# Runs make targets in turn and counts the results
# ============================================================================
set -u

# Options
log_dir="${BUILD:-build}/ci"
make_options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --log) log_dir=$2; shift 2 ;;
    --old) make_options+=(-o "$2"); shift 2 ;;
    *) break ;;
  esac
done

# A step runs as a make of its own, as it would alone. Job slots and output
# sync of a make that runs several step lists side by side are dropped, or
# the layout flow's own make would take parallel jobs from them.
if [ -n "${MAKEFLAGS:-}" ]; then
  flags=${MAKEFLAGS%% -- *}
  overrides=${MAKEFLAGS#"$flags"}
  flags=$(printf '%s\n' "$flags" | sed -E 's/(^| )(-j[0-9]*|-O[a-z]*|--jobserver-auth=[^ ]*|--sync-mutex=[^ ]*)//g')
  export MAKEFLAGS="$flags$overrides"
fi

mkdir -p "$log_dir"
summary="$log_dir/summary.txt"
: > "$summary"
passed=0
failed=0

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "${make_options[@]}" "$target" >"$log_dir/$target.log" 2>&1; then
    result="pass"
    passed=$((passed + 1))
  else
    result="FAIL"
    failed=$((failed + 1))
  fi
  echo "$result $target ($(( $(date +%s) - start )) s, log $log_dir/$target.log)" | tee -a "$summary"
  if [ "$result" = "FAIL" ]; then
    tail -n 25 "$log_dir/$target.log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
