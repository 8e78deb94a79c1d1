#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step, its output in build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "[ci] $name: started"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "[ci] $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "[ci] $name: FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Function and coverage checks at both levels
step top_bench signoff run signoff/xtc_top.toml --only lock,design,bench,coverage -j 4 --out build/ci/so_top_bench
step tile_bench signoff run signoff/xtc_tile.toml --only lock,design,bench,coverage -j 4 --out build/ci/so_tile_bench
step top_mutants signoff run signoff/xtc_top.toml --only mutants -j 8 --out build/ci/so_top_mutants

# Release 1.2's patched copy of the RTL, testbench and model
step eco_source make --no-print-directory coef-crc-source
step eco_bench signoff run signoff/xtc_top_coef_crc.toml --only lock,design,bench,coverage -j 4 --out build/ci/so_eco_bench
step eco_mutants signoff run signoff/xtc_top_coef_crc.toml --only mutants -j 8 --out build/ci/so_eco_mutants

# The tile's mutants are judged by make signoff, in the tile's whole sign-off run, and not here: the
# sign-off command's proof of mutant 29 runs under a CPU limit of 20 s, and on this machine it took
# 9 to 13 s in some runs and ran past the limit in others, one, two or eight proofs at a time,
# which leaves the mutant undecided and fails the check at random. The project's own proof of that
# mutant (prove-mutant29, below) runs here instead.

# Tile through global placement, with its constraint and supply checks
step tile_flow make --no-print-directory xtc_tile-ci NUM_CORES=8

# Early sign-off of each level; the top reads the placed tile's views in CI
step tile_early signoff run signoff/xtc_tile.toml --early build/xtc_tile/results/ihp-sg13g2/xtc_tile/base/3_place.odb -j 4 --out build/ci/so_tile_early
step tile_views make --no-print-directory xtc_tile-abstract ABSTRACT_SOURCE=3_place
step lef_antenna_cases make --no-print-directory test-lef-antenna ANTENNA_TILE_STAGE=3_place
step top_synth make --no-print-directory xtc_top-synth NUM_CORES=4
step top_early signoff run signoff/xtc_top.toml --early build/xtc_top/results/ihp-sg13g2/xtc_top/base/1_2_yosys.v -j 4 --out build/ci/so_top_early
step eco_synth make --no-print-directory coef-crc-synth NUM_CORES=4
step eco_early signoff run signoff/xtc_top_coef_crc.toml --early build/xtc_top/results/ihp-sg13g2/xtc_top/coef_crc/1_2_yosys.v -j 4 --out build/ci/so_eco_early

# Floorplan and scan targets, and the check's own failing cases
step tile_floorplan make --no-print-directory xtc_tile-check
step floorplan_cases make --no-print-directory test-check-floorplan

# The top placed on the placed tile's views, its floorplan check (the notch's proportions and the
# top's cells over the core less the macros and the notch) and the check's failing cases
step top_place make --no-print-directory xtc_top-place NUM_CORES=8
step top_floorplan make --no-print-directory xtc_top-check NUM_CORES=4
step top_floorplan_cases make --no-print-directory test-check-floorplan-top NUM_CORES=4

# Four-state reset simulation of both synthesized netlists, and its failing cases
step reset_sim make --no-print-directory reset-sim-synth
step reset_sim_cases make --no-print-directory test-reset-sim

# Failing cases of the tile views' tables
step view_tables_cases make --no-print-directory test-view-tables

# Failing case of flat timing's check that each reset's assertion clears its domain in time
step flat_assertion_cases make --no-print-directory test-flat-assertion

# Own proof of the tile's mutant 29, and its failing case
step prove_mutant29 make --no-print-directory prove-mutant29
step prove_mutant29_cases make --no-print-directory test-prove-mutant29
step mutant3_top make --no-print-directory mutant3-top
step mutant3_top_cases make --no-print-directory test-mutant3-top

# Row memories scrambled in a core reset, the reason for the reset's false path into them, and
# its failing case
step sram_scramble make --no-print-directory sram-scramble
step sram_scramble_cases make --no-print-directory test-sram-scramble

# Failing cases of the layout checks that run on the final GDS
step topmetal2_cases make --no-print-directory test-topmetal2

echo "[ci] failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
