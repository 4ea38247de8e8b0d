#!/bin/bash
# Run the protocol models and their fault variants
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

# Check the tools first, a missing one is a failure
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (install the rumur package)"
    exit 1
  fi
done

# model, variant number, name, expected result ("pass" or a pattern of the error)
runs="
entry 0 spec pass
entry 1 old_raise out of order within a flow
entry 2 stale_raise slot already passed or being drained|out of order within a flow
entry 3 no_reserve liveness property
entry 4 page_no_wait unexpected link
entry 5 offset_clear out of order within a flow
calendar 0 spec pass
calendar 1 old_raise out of order within its flow|insert meets the drain
calendar 5 raise_writeback insert meets the drain|out of order within its flow
calendar 2 no_bound insert meets the drain|out of order within its flow
calendar 3 floor_one insert meets the drain|out of order within its flow
calendar 4 no_reserve liveness property
calendar 6 page_no_wait every entry free|linked away from its final tick
calendar 7 offset_clear out of order within its flow
calendar 8 tick_jump insert meets the drain|out of order within its flow
calendar 9 queue_unchecked insert queue overflow
calendar 10 cascade_early insert meets the drain|out of order within its flow
calendar 11 early pass
calendar 15 early_short_lag pass
calendar 12 early_no_lag out of order within its flow|insert meets the drain
calendar 13 early_no_lag_guard pass
calendar 14 early_two_slots out of order within its flow|insert meets the drain|more than one tick early
"

passed=0
failed=0
while read -r model variant name expect; do
  [ -z "$model" ] && continue
  tag=${model}_${name}
  echo "== $tag: expecting ${expect}"

  # Build the checker for this variant
  sed "s/^  VARIANT : 0;/  VARIANT : $variant;/" "$here/$model.m" > "$out/$tag.m"
  if ! rumur --quiet --threads "$threads" --pack-state off --set-capacity 1000000000 \
       "$out/$tag.m" --output "$out/$tag.c" ||
     ! cc -std=c11 -O2 -mcx16 -o "$out/$tag" "$out/$tag.c" -lpthread; then
    echo "FAIL: $tag did not build"
    failed=$((failed + 1))
    continue
  fi

  # Run it and compare with the expected outcome
  start=$(date +%s)
  timeout "$limit" "$out/$tag" > "$out/$tag.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$tag.log" | tail -1)
  error=$(grep -A2 'error trace for the error' "$out/$tag.log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ -z "$error" ]; then
    error=$(grep -m1 'liveness property' "$out/$tag.log" | sed 's/^[[:space:]]*//')
  fi
  if [ "$rc" -eq 124 ]; then
    result="timeout after ${limit} s"
    ok=no
  elif [ "$expect" = pass ]; then
    result="no error"
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$tag.log"; then ok=yes; else ok=no; result="$error"; fi
  else
    result=${error:-no error}
    if [ "$rc" -ne 0 ] && grep -q -E -- "$expect" <<< "$error"; then ok=yes; else ok=no; fi
  fi
  echo "   ${states:-no states}, ${seconds} s: $result"
  if [ "$ok" = yes ]; then
    passed=$((passed + 1))
  else
    echo "FAIL: $tag"
    failed=$((failed + 1))
  fi
done <<< "$runs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
