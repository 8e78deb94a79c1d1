#!/usr/bin/env bash
# Scan flush case: scan data of two chains crossed
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top_netlist=$1
tile_netlist=$2
liberty=$3
work=$4
mkdir -p "$work"

# Pick the middle top flop of chains 2 and 5
python3 "$root/scripts/scan_chains.py" --top "$top_netlist" --tile "$tile_netlist" \
  --list "$work/good_chains.txt" >"$work/good_trace.log" \
  || { echo "FAIL scan_flush_swapped_scd: the undamaged netlist does not trace"; exit 1; }
pick() {
  awk -v chain="$1" '$1 == chain && $3 !~ /\// { name[n++] = $3 } END { print name[int(n / 2)] }' \
    "$work/good_chains.txt"
}
first=$(pick 2)
second=$(pick 5)
[ -n "$first" ] && [ -n "$second" ] || { echo "FAIL scan_flush_swapped_scd: no top flop in chain 2 or 5"; exit 1; }

# Swap their scan data inputs
python3 "$root/scripts/scan_damage.py" "$top_netlist" "$work/xtc_top_damaged.v" --swap SCD "$first" "$second" \
  || { echo "FAIL scan_flush_swapped_scd: cannot write the damaged netlist"; exit 1; }

# Flush the damaged top; chains 2 and 5 alone must fail
echo "[case] flushing the damaged top"
"$root/scripts/scan_flush.sh" --top "$work/xtc_top_damaged.v" --tile "$tile_netlist" \
  --liberty "$liberty" --work "$work/run" --two-state-only | tee "$work/case.log"
status=${PIPESTATUS[0]}
wrong=()
[ "$status" -ne 0 ] || wrong+=("flush exited 0")
for chain in 0 1 2 3 4 5 6 7 8; do
  if [ "$chain" = 2 ] || [ "$chain" = 5 ]; then
    grep -q "^FAIL scan_flush_chain$chain:" "$work/case.log" || wrong+=("chain $chain did not fail")
  else
    grep -q "^PASS scan_flush_chain$chain:" "$work/case.log" || wrong+=("chain $chain did not pass")
  fi
done
if [ ${#wrong[@]} -eq 0 ]; then
  echo "PASS scan_flush_swapped_scd: flush failed on chains 2 and 5 alone"
else
  echo "FAIL scan_flush_swapped_scd: $(IFS=,; echo "${wrong[*]}")"
  exit 1
fi
