#!/bin/bash
# MBIST through the TAP on both levels' netlists together, clean and with one stuck bit
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SIM_BUILD:-$root/build/sim}
export SIM_BUILD=$build
fault_slice=${MBIST_FAULT_SLICE:-6}
fault_bank=${MBIST_FAULT_BANK:-3}
binary=$build/gate/obj/Vtsu_gate_tb
dir=$build/mbist
mkdir -p "$dir"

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
    "$binary" +test=mbist $(grep -v '^#' "$cases")
fi

echo "clean run"
"$root/scripts/sim_run.sh" MBIST "$dir/mbist_clean.log" pass "$binary" +test=mbist || exit 1

echo "stuck-at-1 bit in slice $fault_slice bank $fault_bank"
exec "$root/scripts/sim_run.sh" MBIST "$dir/mbist_fault.log" pass "$binary" +test=mbist \
  +sram_fault="$fault_slice" +sram_fault_bank="$fault_bank" \
  +expect_fail_slice="$fault_slice" +expect_fail_bank="$fault_bank"
