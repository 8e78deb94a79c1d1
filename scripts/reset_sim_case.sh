#!/usr/bin/env bash
# Reset simulation case on a damaged netlist
#
# Usage: reset_sim_case.sh CASE OUT_DIR TOP_NETLIST TILE_NETLIST CELL_MODELS MODEL...
# The case passes only if the simulation fails on the output named by its expect line.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
case_file=$1
out_dir=$2
top_netlist=$3
shift 3
name=$(basename "$case_file" .txt)

verdict() {
  echo "$1 reset_sim_case.$name: $2"
  if [[ $1 == PASS ]]; then
    exit 0
  fi
  exit 1
}

# Read the case
[[ -s $case_file ]] || verdict FAIL "missing $case_file"
strip=$(sed -n 's/^# strip: *//p' "$case_file")
expected=$(sed -n 's/^# expect: *//p' "$case_file")
[[ -n $strip && -n $expected ]] || verdict FAIL "no strip or expect line in $case_file"
echo "[case] $name: reset of $strip removed, expecting FAIL reset_sim.case.$expected"

# Damage a copy of the top netlist
mkdir -p "$out_dir" || verdict FAIL "cannot create $out_dir"
python3 "$root/scripts/strip_reset.py" "$top_netlist" "$out_dir/top_damaged.v" "$strip" ||
  verdict FAIL "could not remove the reset of $strip"

# Simulate and look for the expected failure
"$root/scripts/reset_sim.sh" reset_sim.case "$out_dir" "$out_dir/top_damaged.v" "$@" 2>&1 |
  tee "$out_dir/case.log" | sed 's/^/    /'
status=${PIPESTATUS[0]}
grep -q '^\[reset_sim\] done at cycle' "$out_dir/case.log" ||
  verdict FAIL "the simulation did not finish"
line=$(grep "^FAIL reset_sim\.case\.$expected: " "$out_dir/case.log")
if ((status != 0)) && [[ -n $line ]]; then
  verdict PASS "simulation failed as expected, ${line#FAIL }"
fi
verdict FAIL "simulation exit status $status, no FAIL line for $expected"
