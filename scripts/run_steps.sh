#!/usr/bin/env bash
# Runs make targets in lanes side by side, logs each under build/ci/, and prints one line a step
# and a closing count. Lanes are separated by '|', and '@TARGET' holds a lane until TARGET has
# finished in another lane. Exits 1 if any step failed.
#   scripts/run_steps.sh a b '|' c @a d
set -u
mkdir -p build/ci

run_step() {
  local target=$1 start result
  start=$(date +%s)
  if make --no-print-directory "$target" >"build/ci/$target.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  {
    echo "$result $target ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
      tail -n 25 "build/ci/$target.log" | sed 's/^/    /'
    fi
  } > "build/ci/$target.out"
  cat "build/ci/$target.out"
  echo "$result" > "build/ci/$target.result"
}

run_lane() {
  local step
  for step in "$@"; do
    if [ "${step#@}" != "$step" ]; then
      # a step named before it in another lane must exist, or the lane would wait for ever
      until [ -e "build/ci/${step#@}.result" ]; do sleep 5; done
    else
      run_step "$step"
    fi
  done
}

# lanes
lanes=()
lane=()
steps=()
for word in "$@"; do
  if [ "$word" = "|" ]; then
    lanes+=("${lane[*]}")
    lane=()
  else
    lane+=("$word")
    [ "${word#@}" = "$word" ] && steps+=("$word")
  fi
done
lanes+=("${lane[*]}")

for word in "$@"; do
  if [ "${word#@}" != "$word" ] && [[ " ${steps[*]} " != *" ${word#@} "* ]]; then
    echo "run_steps: $word waits for a step that no lane runs"
    exit 1
  fi
done

for step in "${steps[@]}"; do
  rm -f "build/ci/$step.result"
done

pids=()
for lane_steps in "${lanes[@]}"; do
  # shellcheck disable=SC2086
  run_lane $lane_steps &
  pids+=($!)
done
wait "${pids[@]}"

passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
  if [ "$(cat "build/ci/$step.result" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
