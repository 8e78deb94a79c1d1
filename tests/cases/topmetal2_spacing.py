# TopMetal2 spacing cases

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Cases for scripts/check_topmetal2.py")
parser.add_argument("--check", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Two parallel horizontal lines: widths, space and common run in um, then the layer
# A mixed pair fails because the rule needs only one of the lines to be wide.
DRAWING = (134, 0)
PIN = (134, 2)
METAL5 = (67, 0)
CASES = [
    ("wide_pair_4um_apart", 6.0, 6.0, 4.0, 60.0, DRAWING, "fail"),
    ("mixed_pair_4um_apart", 6.0, 4.0, 4.0, 60.0, DRAWING, "fail"),
    ("pin_pair_4um_apart", 6.0, 6.0, 4.0, 60.0, PIN, "fail"),
    ("nested_pair_4um_apart", 6.0, 6.0, 4.0, 60.0, DRAWING, "fail"),
    ("wide_pair_6um_apart", 6.0, 6.0, 6.0, 60.0, DRAWING, "pass"),
    ("wide_pair_40um_run", 6.0, 6.0, 4.0, 40.0, DRAWING, "pass"),
    ("pair_5um_wide", 5.0, 5.0, 4.0, 60.0, DRAWING, "pass"),
    ("straps_4um_wide", 4.0, 4.0, 4.0, 60.0, DRAWING, "pass"),
    ("no_topmetal2", 6.0, 6.0, 4.0, 60.0, METAL5, "missing"),
]


def write_case(path, name, first_width, second_width, space, run, layer):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_case")
    metal = layout.layer(*layer)
    top.shapes(metal).insert(db.DBox(0.0, 0.0, run, first_width))

    # Draw the second line in a placed child cell for the nested case
    holder = top
    offset = first_width + space
    if name.startswith("nested"):
        holder = layout.create_cell("topmetal2_child")
        top.insert(db.DCellInstArray(holder.cell_index(), db.DTrans(0.0, offset)))
        offset = 0.0
    holder.shapes(metal).insert(db.DBox(0.0, offset, run, offset + second_width))
    layout.write(path)


os.makedirs(args.out, exist_ok=True)
failures = 0
for name, first_width, second_width, space, run, layer, expected in CASES:
    path = os.path.join(args.out, f"{name}.gds")
    write_case(path, name, first_width, second_width, space, run, layer)
    result = subprocess.run(
        [sys.executable, args.check, path, "--topcell", "topmetal2_case"],
        capture_output=True,
        text=True,
    )
    verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    count = re.search(r"(\d+) violations?\b", verdict[-1]) if verdict else None
    violations = int(count.group(1)) if count else -1

    # Judge the case on the exit status and the reported count together
    shown = verdict[-1] if verdict else "no verdict line"
    if expected == "fail":
        correct = result.returncode == 1 and violations > 0
    elif expected == "missing":
        correct = result.returncode == 1 and "no TopMetal2 shapes" in shown
    else:
        correct = result.returncode == 0 and violations == 0
    status = "ok" if correct else "WRONG"
    print(f"case {name}: expected {expected}, exit {result.returncode}, {status}: {shown}")
    if not correct:
        failures += 1
        print(result.stdout + result.stderr)

if failures:
    print(f"FAIL test_topmetal2: {failures} of {len(CASES)} cases judged wrongly")
    sys.exit(1)
print(f"PASS test_topmetal2: {len(CASES)} cases judged as expected")
