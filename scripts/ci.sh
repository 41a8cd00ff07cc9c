#!/usr/bin/env bash
# Checks run at every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

# Run one step and count its outcome
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Accept SIGNOFF OPEN and PARTIAL, which leave only listed items open
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

# Give the tools a stack of 1 GB
# Yosys overflowed the 8 MB default stack in OPT_CLEAN while the mutant check read the RTL (run
# 011's first pass: a segmentation fault at the stack's guard page, and once in run 008), and the
# same read passed three times on retry.
ulimit -s 1048576

# Check the function through the sign-off command, then the flow through global placement
mkdir -p build/ci
step function verdict build/ci/function.log signoff run signoff/radar_detector.toml -j 8 --only "${CI_CHECKS:-lock,design,bench,coverage,mutants}" --out build/ci/function
step flow make flow-ci
step early verdict build/ci/early.log signoff run signoff/radar_detector.toml -j 8 --early build/flow/3_1_global_place.odb --out build/ci/early

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
