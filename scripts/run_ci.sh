#!/usr/bin/env bash
# ===========================================================================
# run_ci.sh  Runs the CI steps as make targets and counts them
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$logs/$step.log" 2>&1 < /dev/null; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    tail -n 20 "$logs/$step.log"
  fi
  printf '%-24s %s  %4d s  %s\n' "$step" "$result" $(( $(date +%s) - start )) "$logs/$step.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
