#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

# Make the build folder
mkdir -p build

passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

step "testbench, coverage and mutants through sign-off" make bench
step "testbench at the 1.2 GHz grade" make bench-1g2
# Name the placed lane netlist for the scan checks, which read the final one after a full build
placed="LANE_NETLIST=build/tea_lane/tea_lane.place.v"

step "lane through placement" make lane-place
step "floorplan and scan targets" make lane-check-floorplan
step "scan shift on the placed lane" make check-scan-lane "${placed}"
step "equivalence of the placed lane" make lane-equivalence
step "early sign-off" make early
step "four-state reset" make check-reset-x
step "FIFO pointers at power-up" make check-fifo-powerup
step "checks fail on their bad inputs" make lane-check-floorplan-fault check-reset-x-fault check-scan-lane-fault check-fifo-powerup-fault "${placed}"

[ -z "$failures" ] || echo "failed steps:${failures}"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
