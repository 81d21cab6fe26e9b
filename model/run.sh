#!/bin/bash
# Protocol model checks

set -u
cd "$(dirname "$0")"
build=../build/model
mkdir -p "$build"
passed=0
failed=0

# Check one model, with one constant changed, against the result it must give
check() {
  local name=$1 source=$2 constant=$3 value=$4 expect=$5
  local model=$build/$name.m
  local start=$SECONDS

  echo "model: $name"

  # Write the variant and make sure the switch took
  if [ "$constant" = - ]; then
    cp "$source" "$model"
  else
    sed -E "s/^(  $constant:) .*;/\1 $value;/" "$source" > "$model"
    if ! grep -q "^  $constant: $value;" "$model"; then
      echo "model: $name FAIL, constant $constant not found"
      failed=$((failed + 1))
      return
    fi
  fi

  # Run a variant on one thread, so that it always stops at the same error
  local threads=2
  if [ "$expect" != pass ]; then
    threads=1
  fi

  # Generate, compile and run the checker, for five minutes and 8 GB at most
  if ! rumur --threads "$threads" --deadlock-detection off --output "$build/$name.c" "$model" > "$build/$name.gen.log" 2>&1 \
    || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "model: $name FAIL, checker did not build (see $build/$name.gen.log)"
    failed=$((failed + 1))
    return
  fi
  ( ulimit -v 8000000; timeout 300 "$build/$name" ) > "$build/$name.log" 2>&1
  local status=$?
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)

  # Compare with the expected result
  if [ "$status" -eq 124 ]; then
    echo "model: $name FAIL, ran past five minutes"
    failed=$((failed + 1))
  elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "model: $name passed, $states, $((SECONDS - start)) s"
    passed=$((passed + 1))
  elif [ "$expect" != pass ] && [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
    echo "model: $name failed as expected ($expect), $states, $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "model: $name FAIL, expected $expect, exit $status (see $build/$name.log)"
    grep -A2 "error trace for\|violated" "$build/$name.log" | head -3
    failed=$((failed + 1))
  fi
}

check merge_messages merge_messages.m - - pass
check merge_messages_lane2 merge_messages.m FULL_LANE 2 pass
check merge_messages_queued_bound merge_messages.m QUEUE_BOUNDS true \
  'invariant "merge or time can move while an event waits" failed'
check merge_messages_unheld_bound merge_messages.m HOLD_BOUND false \
  'event from a running lane clamped to its bound'
check merge_pipeline merge_pipeline.m - - pass
check merge_pipeline_queued_bound merge_pipeline.m QUEUE_BOUNDS true \
  'invariant "bound never queued" failed'
check merge_pipeline_one_entry_link merge_pipeline.m LINK_DEPTH 1 \
  'node idle with both inputs backlogged and its output taken'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
