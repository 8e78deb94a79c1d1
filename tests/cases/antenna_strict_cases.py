# Strict antenna cases

import argparse
import os
import subprocess
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Cases for scripts/antenna_strict.sh")
parser.add_argument("--script", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
WIRE_WIDTH = 0.6
GATE_AREA = 0.2


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(left, bottom, right, top))


def gate_with_wire(cell, x, ratio, late_diode):
    # Draw a 0.2 um2 gate whose Metal1 wire has the given ratio
    box(cell, ACTIV, x, 0.0, x + 1.0, 1.0)
    box(cell, GATPOLY, x + 0.4, -0.5, x + 0.6, 2.0)
    box(cell, CONT, x + 0.42, 1.5, x + 0.58, 1.66)
    length = ratio * GATE_AREA / WIRE_WIDTH
    box(cell, METAL1, x, 1.4, x + length, 1.4 + WIRE_WIDTH)
    if not late_diode:
        return

    # Join a driver's diffusion only through Metal2, which the kit's deck counts as protection
    end = x + length - 0.5
    box(cell, VIA1, end + 0.1, 1.6, end + 0.3, 1.8)
    box(cell, METAL2, end, 1.5, end + 0.4, 10.0)
    box(cell, VIA1, end + 0.1, 9.6, end + 0.3, 9.8)
    box(cell, METAL1, end - 0.1, 9.4, end + 0.5, 10.0)
    box(cell, CONT, end + 0.12, 9.62, end + 0.28, 9.78)
    box(cell, ACTIV, end - 0.2, 9.3, end + 0.6, 10.1)


# Case name, gates as (ratio, diode joined on Metal2), expected verdict
CASES = [
    ("late_diode_300", [(300.0, True), (210.0, False)], "fail"),
    ("no_diode_210", [(210.0, False)], "pass"),
]

os.makedirs(args.out, exist_ok=True)
failures = 0
for name, gates, expected in CASES:
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    for index, (ratio, late_diode) in enumerate(gates):
        gate_with_wire(top, 200.0 * index, ratio, late_diode)
    path = os.path.join(args.out, f"{name}.gds")
    layout.write(path)

    # Run the strict check and judge its verdict line
    result = subprocess.run(
        [args.script, path, "antenna_case", os.path.join(args.out, name), "220"],
        capture_output=True,
        text=True,
        env=dict(os.environ, ANTENNA_THREADS="1"),
    )
    lines = result.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith(("PASS ", "FAIL "))), "no verdict line")
    if expected == "fail":
        correct = result.returncode != 0 and "1 gate (1 cell input) over a metal ratio of 220" in verdict
    else:
        correct = result.returncode == 0 and "1 gate (1 cell input) over 200" in verdict
    print(f"case {name}: expected {expected}, exit {result.returncode}, {'ok' if correct else 'WRONG'}: {verdict}")
    if not correct:
        failures += 1
        print(result.stdout + result.stderr)

if failures:
    print(f"FAIL test_antenna_strict: {failures} of {len(CASES)} cases judged wrongly")
    sys.exit(1)
print(f"PASS test_antenna_strict: {len(CASES)} cases judged as expected")
