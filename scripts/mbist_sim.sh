#!/bin/bash
# MBIST through the TAP on both levels' netlists together, clean and with one stuck bit per run
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SIM_BUILD:-$root/build/sim}
export SIM_BUILD=$build
sequence=$root/doc/sequences/mbist.tap
faults=${MBIST_FAULTS:-6:3 1:5}
binary=$build/gate/obj/Vtsu_gate_tb
dir=$build/mbist
mkdir -p "$dir"

if [ ! -s "$sequence" ]; then
  echo "MBIST SIM FAIL: missing $sequence"
  exit 1
fi

# A failing case file holds plusargs for a fault that the run does not expect
cases=""
if [ "${1:-}" = "--expect-fail" ]; then
  cases=${2:?--expect-fail needs a plusargs file}
  if [ ! -s "$cases" ]; then
    echo "MBIST SIM FAIL: missing $cases"
    exit 1
  fi
fi

if ! "$root/scripts/sim_gate_build.sh"; then
  echo "MBIST SIM FAIL: no simulation build"
  exit 1
fi

if [ -n "$cases" ]; then
  exec "$root/scripts/sim_run.sh" MBIST "$dir/mbist_failing_case.log" fail \
    "$binary" +test=mbist +tap_sequence="$sequence" $(grep -v '^#' "$cases")
fi

echo "clean run"
"$root/scripts/sim_run.sh" MBIST "$dir/mbist_clean.log" pass "$binary" +test=mbist +tap_sequence="$sequence" || exit 1

# Each run has a stuck-at-1 bit in one macro, given as slice:bank
failed=0
for fault in $faults; do
  if [[ ! $fault =~ ^[0-7]:[0-7]$ ]]; then
    echo "MBIST SIM FAIL: fault '$fault' is not slice:bank"
    exit 1
  fi
  slice=${fault%:*}
  bank=${fault#*:}
  echo "stuck-at-1 bit in slice $slice bank $bank"
  "$root/scripts/sim_run.sh" MBIST "$dir/mbist_fault_${slice}_$bank.log" pass "$binary" +test=mbist \
    +tap_sequence="$sequence" +sram_fault="$slice" +sram_fault_bank="$bank" \
    +expect_fail_slice="$slice" +expect_fail_bank="$bank" || failed=$((failed + 1))
done
if [ "$failed" -ne 0 ]; then
  echo "MBIST SIM FAIL: $failed fault runs failed"
  exit 1
fi
echo "MBIST SIM PASS: clean run and faults at $faults"
