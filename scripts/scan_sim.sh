#!/bin/bash
# Scan shift through the unit's chains on both levels' netlists together
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SIM_BUILD:-$root/build/sim}
export SIM_TOP_NETLIST=${SIM_TOP_NETLIST:-$root/build/tsu_top/views/tsu_top.v}
export SIM_SLICE_NETLIST=${SIM_SLICE_NETLIST:-$root/build/tsu_slice/views/tsu_slice.v}
top_chains=${SIM_TOP_CHAINS:-$root/build/tsu_top/views/tsu_top.chains}
slice_chains=${SIM_SLICE_CHAINS:-$root/build/tsu_slice/views/tsu_slice.chains}
sequence=$root/doc/sequences/scan_setup.tap
export SIM_BUILD=$build

# A failing case is an awk edit of the slice chains
expect=pass
edit=""
if [ "${1:-}" = "--expect-fail" ]; then
  expect=fail
  edit=${2:?--expect-fail needs an awk program}
fi

dir=$build/scan
mkdir -p "$dir"
for file in "$top_chains" "$slice_chains" "$sequence" $edit; do
  if [ ! -s "$file" ]; then
    echo "SCAN SIM FAIL: missing $file"
    exit 1
  fi
done

if [ -n "$edit" ]; then
  awk -f "$edit" "$slice_chains" > "$dir/slice_edited.chains"
  if cmp -s "$slice_chains" "$dir/slice_edited.chains"; then
    echo "SCAN SIM FAIL: $edit left the chains unchanged"
    exit 1
  fi
  slice_chains=$dir/slice_edited.chains
fi

if ! tclsh "$root/scripts/scan_chains.tcl" "$slice_chains" "$top_chains" "$dir/chain_table.txt" \
    "$SIM_SLICE_NETLIST" "$SIM_TOP_NETLIST"; then
  echo "SCAN SIM FAIL: chain files not accepted"
  exit 1
fi

if ! "$root/scripts/sim_gate_build.sh"; then
  echo "SCAN SIM FAIL: no simulation build"
  exit 1
fi

exec "$root/scripts/sim_run.sh" SCAN "$dir/scan_$expect.log" "$expect" \
  "$build/gate/obj/Vtsu_gate_tb" +test=scan +chain_table="$dir/chain_table.txt" +tap_sequence="$sequence"
