#!/usr/bin/env bash
# Runs each named make target in turn, logs it under build/ci/, and prints one
# line a step and a closing count. Exits 1 if any step failed.
set -u
mkdir -p build/ci
passed=0
failed=0
failures=()
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" >"build/ci/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$target")
  fi
  echo "$result $target ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -n 25 "build/ci/$target.log" | sed 's/^/    /'
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
