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

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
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

# Function checks at both levels
step port_function signoff run signoff/iwb_port.toml --only lock,design,bench -j 4 --out build/ci/port_function
step top_function  signoff run signoff/marlin_iwb.toml --only lock,design,bench -j 4 --out build/ci/top_function

# Partition through global placement, then its floorplan and constraints
step port_place     make ci-place
step port_floorplan make check-floorplan
step port_floorplan_bad make check-floorplan-bad
step port_early     signoff run signoff/iwb_port.toml --early build/iwb_port/3_place_dp.odb -j 4 --out build/ci/port_early

# Top constraints on its synthesized netlist, with placed partition views
step top_synth      make ci-synth-top
step top_early      signoff run signoff/marlin_iwb.toml --early build/ci/top/1_synth.v -D port_build=build/ci/port -j 4 --out build/ci/top_early

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
