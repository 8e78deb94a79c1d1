#!/usr/bin/env bash
# Times of sign-off's equivalence proofs of the tile's mutants 15 and 29 at given thread counts
#
# usage: scripts/proof_times.sh OUT LABEL RUNS JOBS...
# Runs 'signoff run signoff/xtc_tile.toml --only mutants' RUNS times at each thread count, each run
# in a folder of its own under OUT, and prints one CSV row a run: the label (what else ran on the
# machine), the thread count, the run, the check's wall time, the 'Time =' of the proofs of mutants
# 15 and 29 as their logs give it ('undecided' where a log has no 'Networks are equivalent.' line),
# the one-minute load average before the run and the check's result line. Every row also goes to
# OUT/proof_times.csv. It fails if a run prints no result line for the mutants check.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 4 ]; then
  echo "usage: $0 OUT LABEL RUNS JOBS..." >&2
  exit 2
fi
out=$1
label=$2
runs=$3
shift 3
mkdir -p "$out"
table=$out/proof_times.csv
[ -f "$table" ] || echo "label,jobs,run,check_s,proof15_s,proof29_s,load_before,result" >"$table"

# The 'Time =' of a proof that ended equivalent, or 'undecided'
proof_time() {
  local log=$1
  if [ ! -f "$log" ]; then
    echo "missing"
  elif grep -q "Networks are equivalent" "$log"; then
    grep "Networks are equivalent" "$log" | tail -n 1 | sed -E 's/.*Time = *([0-9.]+) sec.*/\1/'
  else
    echo "undecided"
  fi
}

status=0
for jobs in "$@"; do
  for run in $(seq 1 "$runs"); do
    dir=$out/${label}_j${jobs}_$run
    load=$(cut -d' ' -f1 /proc/loadavg)
    start=$(date +%s.%N)
    signoff run signoff/xtc_tile.toml --only mutants -j "$jobs" --out "$dir" >"$dir.log" 2>&1
    end=$(date +%s.%N)
    check=$(python3 -c "print(f'{$end - $start:.0f}')")
    result=$(grep -E '^(PASS|FAIL|ERROR|N/A) +mutants' "$dir.log" | head -n 1 | tr -s ' ' | tr ',' ';')
    if [ -z "$result" ]; then
      result="no result line"
      status=1
    fi
    row="$label,$jobs,$run,$check,$(proof_time "$dir/mutants/proofs/proof15.log"),$(proof_time "$dir/mutants/proofs/proof29.log"),$load,$result"
    echo "$row" | tee -a "$table"
  done
done
exit $status
