#!/usr/bin/env bash
# Scan flush case: one scan enable left open
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top_netlist=$1
tile_netlist=$2
liberty=$3
work=$4
mkdir -p "$work"

# Pick the middle top flop of chain 3
python3 "$root/scripts/scan_chains.py" --top "$top_netlist" --tile "$tile_netlist" \
  --list "$work/good_chains.txt" >"$work/good_trace.log" \
  || { echo "FAIL scan_flush_sce_open: the undamaged netlist does not trace"; exit 1; }
flop=$(awk '$1 == 3 && $3 !~ /\// { name[n++] = $3 } END { print name[int(n / 2)] }' "$work/good_chains.txt")
[ -n "$flop" ] || { echo "FAIL scan_flush_sce_open: no top flop in chain 3"; exit 1; }

# Disconnect its scan enable; the chain still traces, so only the flush can see it
python3 "$root/scripts/scan_damage.py" "$top_netlist" "$work/xtc_top_damaged.v" --tie SCE "$flop" "" \
  || { echo "FAIL scan_flush_sce_open: cannot write the damaged netlist"; exit 1; }

# Flush the damaged top; the trace must pass and chain 3 alone must fail, with unknowns in four states
echo "[case] flushing the damaged top"
"$root/scripts/scan_flush.sh" --top "$work/xtc_top_damaged.v" --tile "$tile_netlist" \
  --liberty "$liberty" --work "$work/run" | tee "$work/case.log"
status=${PIPESTATUS[0]}
wrong=()
[ "$status" -ne 0 ] || wrong+=("flush exited 0")
grep -q '^FAIL scan_trace' "$work/case.log" && wrong+=("the trace failed")
for check in scan_flush scan_flush_4state; do
  for chain in 0 1 2 3 4 5 6 7 8; do
    if [ "$chain" = 3 ]; then
      grep -q "^FAIL ${check}_chain$chain:" "$work/case.log" || wrong+=("$check chain $chain did not fail")
    else
      grep -q "^PASS ${check}_chain$chain:" "$work/case.log" || wrong+=("$check chain $chain did not pass")
    fi
  done
done
grep -q '^FAIL scan_flush_4state_chain3: .*([1-9][0-9]* unknown)' "$work/case.log" \
  || wrong+=("no unknown bits seen on chain 3 in four states")
if [ ${#wrong[@]} -eq 0 ]; then
  echo "PASS scan_flush_sce_open: trace passed, both flushes failed on chain 3 alone"
else
  echo "FAIL scan_flush_sce_open: $(IFS=,; echo "${wrong[*]}")"
  exit 1
fi
