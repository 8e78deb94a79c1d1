#!/usr/bin/env bash
# Full sign-off of the tile and the ECO's top
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs=${SIGNOFF_JOBS:-8}
# The tile's runs keep 8 threads, since mutant 29's proof decided in one of three idle runs at each
# of 1, 2, 4 and 8 threads and fewer threads only lengthened the runs (runs/tile_mutants.rst)
tile_jobs=${SIGNOFF_TILE_JOBS:-8}
quiet_load=${SIGNOFF_QUIET_LOAD:-1.0}
handoff_accept=${SIGNOFF_HANDOFF_ACCEPT_FAIL:-}
record=${SIGNOFF_RECORD:+--record}
release=${SIGNOFF_RELEASE:-0}
logs=build/signoff_all
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one named step, its output in build/signoff_all/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "[signoff] $name: started"
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "[signoff] $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "[signoff] $name: FAILED in $((SECONDS - start)) s"
  fi
  grep -E '^(PASS|FAIL)|^SIGNOFF ' "$logs/$name.log" | sed 's/^/    /' | tail -n 40
}

# Time of sign-off's proofs of the tile's mutants 15 and 29 in one run
proof_times() {
  local proofs=$1/mutants/proofs
  local mutant
  local line
  for mutant in 15 29; do
    line=$(grep -h "Networks are equivalent" "$proofs/proof$mutant.log" 2>/dev/null | tail -n 1)
    if [ -n "$line" ]; then
      echo "    proof of mutant $mutant: equivalent, $(echo "$line" | sed -E 's/.*Time = *([0-9.]+) sec.*/\1 s/')"
    elif [ -f "$proofs/proof$mutant.log" ]; then
      echo "    proof of mutant $mutant: undecided (no 'Networks are equivalent' line)"
    else
      echo "    proof of mutant $mutant: no log"
    fi
  done
}

# Wait for a quiet machine, at most three hours
# Sign-off proves the tile's mutants under a CPU-time limit of 20 s, and other work on the machine
# stretches those proofs, so the tile's runs start only once the one-minute load is under a core.
wait_quiet() {
  local start=$SECONDS
  local load
  while true; do
    load=$(cut -d' ' -f1 /proc/loadavg)
    if awk -v load="$load" -v limit="$quiet_load" 'BEGIN { exit !(load < limit) }'; then
      echo "[signoff] machine quiet after $((SECONDS - start)) s (load $load)"
      return
    fi
    if [ $((SECONDS - start)) -ge 10800 ]; then
      echo "[signoff] machine not quiet after $((SECONDS - start)) s (load $load); the tile's runs go on"
      return
    fi
    sleep 30
  done
}

# Build every level from its sources: the tile, the release 1.1.1 top and the release 1.2 ECO on it
step build_tile make --no-print-directory xtc_tile-final xtc_tile-abstract NUM_CORES="$jobs"
step build_top make --no-print-directory xtc_top-eco NUM_CORES="$jobs"
step build_eco make --no-print-directory coef-crc NUM_CORES="$jobs"
if [ "$failed" -ne 0 ]; then
  echo "[signoff] the build failed: ${failures[*]}"
  exit 1
fi
top_results=build/xtc_top/results/ihp-sg13g2/xtc_top/coef_crc
top_config=signoff/xtc_top_coef_crc.toml
tile_results=build/xtc_tile/results/ihp-sg13g2/xtc_tile/base

# The sign-off command at each level, the tile first, since the top reads its verdict
# The top's run is mostly its DRC, over an hour, so the own checks that read only the flow's
# results run beside it, and flat timing, which reads its extraction, after it. Both tile runs
# have the machine to themselves, because their mutant proofs run under a CPU-time limit. The
# top's release run comes after the own checks.
wait_quiet
step tile_signoff signoff run signoff/xtc_tile.toml -j "$tile_jobs" $record
proof_times build/signoff/xtc_tile
if [ "$release" = 1 ]; then
  step tile_release signoff run signoff/xtc_tile.toml --release -j "$tile_jobs" --out build/signoff_release/xtc_tile
  proof_times build/signoff_release/xtc_tile
fi
echo "[signoff] top_signoff: started"
top_start=$SECONDS
signoff run "$top_config" -j "$jobs" $record >"$logs/top_signoff.log" 2>&1 &
top_signoff=$!

# The project's own checks on the final layouts
step tile_clock make --no-print-directory xtc_tile-clock CLOCK_SOURCE=6_final
step top_clock make --no-print-directory xtc_top-clock CLOCK_SOURCE=6_final CLOCK_VARIANT=coef_crc
step tile_floorplan make --no-print-directory xtc_tile-check_final
step top_floorplan_placed make --no-print-directory xtc_top-check
step top_floorplan make --no-print-directory xtc_top-check_final FINAL_VARIANT=coef_crc
step scan_flush make --no-print-directory scan-flush \
  SCAN_TOP_NETLIST="$top_results/6_final.v" SCAN_TILE_NETLIST="$tile_results/6_final.v"
step reset_sim make --no-print-directory reset-sim RESET_TOP_NETLIST="$(pwd)/$top_results/1_2_yosys.v" \
  RESET_TOP_FINAL="$(pwd)/$top_results/6_final.v"
step topmetal2 make --no-print-directory check-topmetal2 GDS_TOP="$top_results/6_final.gds"
step diodes make --no-print-directory count-diodes ANTENNA_TOP_RESULTS="$(pwd)/$top_results"
step prove_mutant29 make --no-print-directory prove-mutant29
step sram_scramble make --no-print-directory sram-scramble
step supply_sources make --no-print-directory check-supply-sources SUPPLY_ODB="$(pwd)/$top_results/6_final.odb" SUPPLY_CONFIG="$(pwd)/$top_config"
step congestion_map make --no-print-directory congestion-map OUTLINE_PNG="$(pwd)/build/outline/xtc_top_congestion.png"
step sram_paths make --no-print-directory sram-paths

# The top's release run, which leaves out the kit's extra DRC rules and ends before the plain run
if [ "$release" = 1 ]; then
  echo "[signoff] top_release: started"
  top_release_start=$SECONDS
  signoff run "$top_config" --release -j 4 --out build/signoff_release/xtc_top \
    >"$logs/top_release.log" 2>&1 &
  top_release=$!
fi

# Damaged inputs on which each own check must fail
step scan_flush_cases make --no-print-directory test-scan-flush \
  SCAN_TOP_NETLIST="$top_results/6_final.v" SCAN_TILE_NETLIST="$tile_results/6_final.v"
step reset_sim_cases make --no-print-directory test-reset-sim
step topmetal2_cases make --no-print-directory test-topmetal2
step floorplan_cases make --no-print-directory test-check-floorplan
step top_floorplan_cases make --no-print-directory test-check-floorplan-top
step lef_antenna_cases make --no-print-directory test-lef-antenna
step supply_sources_cases make --no-print-directory test-supply-sources SUPPLY_ODB="$(pwd)/$top_results/6_final.odb" SUPPLY_CONFIG="$(pwd)/$top_config"
step prove_mutant29_cases make --no-print-directory test-prove-mutant29
step sram_scramble_cases make --no-print-directory test-sram-scramble

# Collect the top's sign-off, then time the hierarchy flat from both levels' extraction
echo "[signoff] top_signoff: waiting"
if wait "$top_signoff"; then
  passed=$((passed + 1))
  echo "[signoff] top_signoff: passed in $((SECONDS - top_start)) s"
else
  failed=$((failed + 1))
  failures+=(top_signoff)
  echo "[signoff] top_signoff: FAILED in $((SECONDS - top_start)) s"
fi
grep -E '^(PASS|FAIL|ERROR|N/A)|^SIGNOFF ' "$logs/top_signoff.log" | sed 's/^/    /' | tail -n 40
step flat_timing make --no-print-directory flat-timing TOP_OUT=build/signoff/xtc_top
step flat_compare make --no-print-directory flat-compare TOP_OUT=build/signoff/xtc_top
step flat_compare_cases make --no-print-directory test-flat-compare TOP_OUT=build/signoff/xtc_top
step flat_assertion_cases make --no-print-directory test-flat-assertion
step sram_paths_routed make --no-print-directory sram-paths OUTLINE_ODB="$(pwd)/$top_results/6_final.odb" \
  SRAM_PARASITICS="$(pwd)/build/signoff/xtc_top/parasitics"

# Collect the top's release run
if [ "$release" = 1 ]; then
  echo "[signoff] top_release: waiting"
  if wait "$top_release"; then
    passed=$((passed + 1))
    echo "[signoff] top_release: passed in $((SECONDS - top_release_start)) s"
  else
    failed=$((failed + 1))
    failures+=(top_release)
    echo "[signoff] top_release: FAILED in $((SECONDS - top_release_start)) s"
  fi
  grep -E '^(FAIL|ERROR)|^SIGNOFF ' "$logs/top_release.log" | sed 's/^/    /' | tail -n 40
fi

# Hand-off views from the signed-off databases, the top's from the ECO, and their checks
handoff_top="HANDOFF_TOP_CONFIG=$top_config HANDOFF_TOP_ODB=$(pwd)/$top_results/6_final.odb"
if [ -n "$handoff_accept" ]; then
  echo "[signoff] the hand-off may come from FAIL verdicts on $handoff_accept alone, and is then not signed off"
fi
step handoff make --no-print-directory handoff HANDOFF_THREADS=4 $handoff_top HANDOFF_ACCEPT_FAIL="$handoff_accept"
step handoff_cases make --no-print-directory test-check-handoff test-handoff HANDOFF_THREADS=4 $handoff_top \
  HANDOFF_ACCEPT_FAIL="$handoff_accept"
step handoff_sdc make --no-print-directory compare-handoff-sdc $handoff_top
step handoff_sdc_cases make --no-print-directory test-compare-handoff-sdc $handoff_top

echo "[signoff] failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
