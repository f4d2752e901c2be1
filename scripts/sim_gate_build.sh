#!/bin/bash
# Verilator build of tb/tsu_gate_tb.sv on one set of unit netlists
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SIM_BUILD:-$root/build/sim}
top_netlist=${SIM_TOP_NETLIST:-$root/build/tsu_top/views/tsu_top.v}
slice_netlist=${SIM_SLICE_NETLIST:-$root/build/tsu_slice/views/tsu_slice.v}
timeout_compile=${SIM_COMPILE_TIMEOUT:-3600}
dir=$build/gate
cells=$build/cells/asap7_cells.v

for file in "$top_netlist" "$slice_netlist"; do
  if [ ! -s "$file" ]; then
    echo "missing netlist $file"
    exit 1
  fi
done
if [ ! -s "$cells" ]; then
  "$root/scripts/sim_cells.sh" "$cells"
fi

sources=(
  "$root/tb/tsu_gate_tb.sv"
  "$top_netlist"
  "$slice_netlist"
  "$cells"
  "$root/sim/cells/asap7_icg.v"
  "$root/sim/fakeram_256x128.sv"
)
# Skipped when the same files, unchanged, were built last time
mkdir -p "$dir"
stamp=$(stat -L -c '%n %s %Y' "${sources[@]}")
if [ -x "$dir/obj/Vtsu_gate_tb" ] && [ -f "$dir/sources.txt" ] && [ "$stamp" = "$(cat "$dir/sources.txt")" ]; then
  echo "gate build up to date: $dir/obj/Vtsu_gate_tb"
  exit 0
fi
rm -rf "$dir/obj" "$dir/sources.txt"

# The netlists' cell models leave lint findings by the thousand, so lint is
# off; errors still stop the build. Flop start values are zero, since the
# four-state run covers reset.
start=$(date +%s)
if ! timeout "$timeout_compile" verilator --binary --timing -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --x-assign fast --x-initial fast \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module tsu_gate_tb -Mdir "$dir/obj" "${sources[@]}" > "$dir/compile.log" 2>&1; then
  grep -m 10 -E '%Error|error:' "$dir/compile.log" || tail -5 "$dir/compile.log"
  echo "gate build failed or timed out after $(( $(date +%s) - start )) s, see $dir/compile.log"
  exit 1
fi
echo "$stamp" > "$dir/sources.txt"
echo "gate build: $(( $(date +%s) - start )) s, $dir/obj/Vtsu_gate_tb"
