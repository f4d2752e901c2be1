#!/bin/bash
# Four-state power-up of tsu_top in Icarus Verilog, RTL or netlists, with TCK held still
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SIM_BUILD:-$root/build/sim}
top_netlist=${SIM_TOP_NETLIST:-$root/build/tsu_top/views/tsu_top.v}
slice_netlist=${SIM_SLICE_NETLIST:-$root/build/tsu_slice/views/tsu_slice.v}
limit=${SIM_COMPILE_TIMEOUT:-3600}
level=${1:?give rtl or gate}
# A failing case is compiled in as a second root module
expect=pass
extra=()
if [ "${2:-}" = "--expect-fail" ]; then
  expect=fail
  extra=("${3:?--expect-fail needs a file}")
fi

# The failing case builds in a folder of its own, beside the real run's
dir=$build/reset_$level
if [ "$expect" = fail ]; then
  dir=${dir}_case
fi
mkdir -p "$dir"
case $level in
  rtl)
    sources=("$root"/rtl/*.sv)
    ;;
  gate)
    cells=$build/cells/asap7_cells.v
    if [ ! -s "$cells" ]; then
      "$root/scripts/sim_cells.sh" "$cells" || { echo "RESET SIM FAIL: no cell models"; exit 1; }
    fi
    sources=("$top_netlist" "$slice_netlist" "$cells")
    ;;
  *)
    echo "RESET SIM FAIL: unknown level $level"
    exit 1
    ;;
esac
sources+=("$root/sim/cells/asap7_icg.v" "$root/sim/fakeram_256x128.sv" "$root/tb/tsu_reset_tb.sv" "${extra[@]}")
for file in "${sources[@]}"; do
  if [ ! -s "$file" ]; then
    echo "RESET SIM FAIL: missing $file"
    exit 1
  fi
done

roots=(-s tsu_reset_tb)
for file in "${extra[@]}"; do
  roots+=(-s "$(basename "$file" .sv)")
done

start=$(date +%s)
if ! timeout "$limit" iverilog -g2012 -o "$dir/reset.vvp" "${roots[@]}" "${sources[@]}" > "$dir/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$dir/compile.log" | head -10
  echo "RESET SIM FAIL: Icarus compile failed or timed out, see $dir/compile.log"
  exit 1
fi
echo "compile time $(( $(date +%s) - start )) s"

exec "$root/scripts/sim_run.sh" RESET "$dir/reset_$expect.log" "$expect" vvp -n "$dir/reset.vvp" +label="$level"
