#!/usr/bin/env bash
# Reset state simulation
#
# Usage: reset_sim.sh LABEL OUT_DIR TOP_NETLIST TILE_NETLIST CELL_MODELS MODEL...
# Prints one PASS or FAIL line per check, named LABEL.CHECK, and exits non-zero on any FAIL.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
label=$1
out_dir=$2
top_netlist=$3
tile_netlist=$4
cell_models=$5
shift 5
models=("$@")
bench=$root/tb/reset/xtc_reset_tb.sv
timeout_s=${RESET_SIM_TIMEOUT:-300}
expected_checks=14
flop_outputs=21

fail() {
  echo "FAIL $label.$1: $2"
  exit 1
}

# Check the inputs
for file in "$bench" "$top_netlist" "$tile_netlist" "$cell_models" "${models[@]}"; do
  [[ -s $file ]] || fail inputs "missing or empty $file"
done
mkdir -p "$out_dir" || fail inputs "cannot create $out_dir"
echo "[reset_sim] $label: top netlist $top_netlist"
echo "[reset_sim] $label: tile netlist $tile_netlist"

# Copy the netlists first, because the block builds may replace them during a run
cp "$top_netlist" "$out_dir/top.v" || fail inputs "cannot copy $top_netlist"
cp "$tile_netlist" "$out_dir/tile.v" || fail inputs "cannot copy $tile_netlist"

# Delay every flop and latch output by 10 ps. With zero-delay models, a flop behind a
# clock buffer or clock gate sees its edge a delta late and can take the new value of
# a flop on the undelayed clock.
cells=$out_dir/cells_q_delay.v
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
  "$cell_models" >"$cells"
patched=$(grep -c 'buf #(0.01) (Q' "$cells")
((patched == flop_outputs)) ||
  fail inputs "$patched flop outputs delayed in $cell_models, $flop_outputs expected"

# Compile
start=$SECONDS
echo "[reset_sim] $label: compiling with $(iverilog -V 2>/dev/null | head -n 1)"
timeout "$timeout_s" iverilog -g2012 -s xtc_reset_tb -o "$out_dir/reset_sim.vvp" \
  "$bench" "$out_dir/top.v" "$out_dir/tile.v" "$cells" "${models[@]}" >"$out_dir/compile.log" 2>&1
status=$?
if ((status != 0)); then
  tail -n 20 "$out_dir/compile.log" | sed 's/^/    /'
  fail compile "iverilog exit status $status, see $out_dir/compile.log"
fi
sorry=$(grep -c 'sorry:' "$out_dir/compile.log")
echo "[reset_sim] $label: compiled in $((SECONDS - start)) s," \
  "$sorry unsupported specify paths ignored"

# Simulate
start=$SECONDS
timeout "$timeout_s" vvp -n "$out_dir/reset_sim.vvp" "+label=$label" 2>&1 | tee "$out_dir/sim.log"
status=${PIPESTATUS[0]}
echo "[reset_sim] $label: simulated in $((SECONDS - start)) s"
((status == 0)) || fail run "vvp exit status $status, see $out_dir/sim.log"
grep -q '^\[reset_sim\] done at cycle' "$out_dir/sim.log" || fail run "the testbench did not finish"

# Judge
checks=$(grep -c -E "^(PASS|FAIL) $label\." "$out_dir/sim.log")
((checks == expected_checks)) || fail run "$checks check lines, $expected_checks expected"
if grep -q '^FAIL ' "$out_dir/sim.log"; then
  exit 1
fi
