#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, about twenty minutes
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Verdict of one finished step
verdict() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name passed"
    tail -n 3 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED"
    tail -n 40 "build/ci/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" >"build/ci/$name.log" 2>&1
  verdict "$name" $?
}

# Function checks, coverage and mutants at both levels, side by side
# The partition is tested where it stands, through the top's bench.
echo "=== port_function and top_function"
signoff run signoff/iwb_port.toml --only lock,design,bench,coverage,mutants -j 5 \
  --out build/ci/port_function >build/ci/port_function.log 2>&1 &
port_job=$!
signoff run signoff/marlin_iwb.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/ci/top_function >build/ci/top_function.log 2>&1 &
top_job=$!
wait $port_job
verdict port_function $?
wait $top_job
verdict top_function $?

# Partition through placement, then its floorplan and constraints
step port_place         make ci-place
step port_floorplan     make check-floorplan
step port_floorplan_bad make check-floorplan-bad
step port_early         signoff run signoff/iwb_port.toml --early build/iwb_port/3_place_dp.odb -j 4 --out build/ci/port_early

# Top constraints on its synthesized netlist, with placed partition views
step top_synth          make ci-synth-top
step top_early          signoff run signoff/marlin_iwb.toml --early build/ci/top/1_synth.v -D port_build=build/ci/port -j 4 --out build/ci/top_early

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
