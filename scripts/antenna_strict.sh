#!/usr/bin/env bash
# Strict antenna check
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 GDS TOPCELL [OUTDIR] [LIMIT]" >&2
    exit 2
fi

gds=$1
topcell=$2
outdir=${3:-build/antenna_strict}
limit=${4:-220}
threads=${ANTENNA_THREADS:-2}
timeout_seconds=${ANTENNA_TIMEOUT:-5400}
root=$(cd "$(dirname "$0")/.." && pwd)
kit_decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

if [ ! -s "$gds" ]; then
    echo "FAIL antenna_strict: no GDS at $gds"
    exit 1
fi
if [ ! -f "$kit_decks/antenna.drc" ]; then
    echo "FAIL antenna_strict: no antenna deck in $kit_decks"
    exit 1
fi
# Pass absolute paths, since the deck resolves a relative report path against the GDS
mkdir -p "$outdir"
outdir=$(cd "$outdir" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
deck=$outdir/antenna_strict.drc
report=$outdir/antenna_strict.lyrdb
log=$outdir/antenna_strict.log
rm -f "$deck" "$report" "$log"

# Derive the strict deck from the kit's own
# A gate counts as protected only on the layers where its net already reaches a diffusion,
# because the stock deck passes a gate whose driver is joined only on a higher metal.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$kit_decks'|" \
    "$kit_decks/antenna.drc" > "$deck"

# Refuse a deck that the edits did not reach
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$kit_decks'"; do
    if ! grep -qF "$pattern" "$deck"; then
        echo "FAIL antenna_strict: the kit's antenna deck no longer matches the edit for: $pattern"
        exit 1
    fi
done
echo "antenna_strict: deck written to $deck"

# Run the deck
echo "antenna_strict: running on $gds ($topcell) with $threads threads"
start=$(date +%s)
status=0
timeout "$timeout_seconds" klayout -b -r "$deck" \
    -rd input="$gds" -rd topcell="$topcell" -rd report="$report" \
    -rd threads="$threads" -rd log="$log" > "$outdir/klayout.out" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
echo "antenna_strict: klayout exit $status after ${elapsed} s"
if [ "$status" -ne 0 ]; then
    tail -n 5 "$outdir/klayout.out"
    echo "FAIL antenna_strict: klayout did not finish (exit $status)"
    exit 1
fi

# Catch errors that leave klayout's exit status at 0, such as a report that was not saved
if grep -q '^ERROR' "$outdir/klayout.out" || [ ! -s "$report" ]; then
    grep '^ERROR' "$outdir/klayout.out" | head -n 5
    echo "FAIL antenna_strict: klayout reported an error or wrote no report"
    exit 1
fi

# Summarize and judge the report
"$python" "$root/scripts/antenna_summary.py" "$report" --gds "$gds" --topcell "$topcell" --limit "$limit"
