#!/usr/bin/env bash
# Full sign-off of radar_detector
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

# Pass on SIGNOFF PASS or OPEN, where only listed items fail
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN)' && [ "$status" -eq 0 ]
}

# Give the tools a stack of 1 GB
# Yosys overflowed the 8 MB default stack in OPT_CLEAN while the mutant check read the RTL (run
# 011's first pass: a segmentation fault at the stack's guard page, and once in run 008), and the
# same read passed three times on retry.
ulimit -s 1048576

config=signoff/radar_detector.toml
final_db=build/flow/final.odb
out=build/signoff/full
export MACRO_TABLE_RUN=${SIGNOFF_RUN:-}
mkdir -p build/signoff

# Build the layout
if ! make gds final-report route-picture; then
  echo "=== layout FAILED: nothing to sign off"
  exit 1
fi

# Run the sign-off command on the whole design, in the background
# The own checks that do not read its parasitics run beside it, one after another.
verdict "$out.log" signoff run "$config" -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_FLAGS:-} --out "$out" > /dev/null 2>&1 &
signoff_pid=$!

# Run the project's own checks
step scan make scan-check SCAN_DB="$final_db" SCAN_OUT=build/scan/final
step slvt make check-slvt SLVT_DB="$final_db"
step spares make check-spares SPARE_CHECK_DB="$final_db"
step xcheck make xcheck

# Wait for the sign-off command, then check the layout on its parasitics
step signoff wait "$signoff_pid"
tail -40 "$out.log"
step layout make check-layout LAYOUT_DB="$final_db" SIGNOFF_SPEF="$out/parasitics" CHECK_DIR=build/signoff/layout

# Hand the macro clock table over to the documents for a named run only
# SIGNOFF_RUN names the run of runs/index.rst in the table's header; without it the table stays
# in build/signoff/layout, so that the committed table keeps its run and commit.
if [ -n "${SIGNOFF_RUN:-}" ]; then
  step macro-table cp build/signoff/layout/macro_clock_table.rst doc/macro_clock_table.rst
else
  echo "=== macro-table: no SIGNOFF_RUN, the table stays in build/signoff/layout/macro_clock_table.rst"
fi

# The hand-off views copy the committed table, so make views follows once it is committed.

echo "${passed} passed, ${failed} failed${names:+: ${names[*]}}"
[ "$failed" -eq 0 ]
