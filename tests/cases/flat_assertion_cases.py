#!/usr/bin/env python3
# Flat timing results with a reset assertion that reaches its flops in time and one that does not
import argparse
import subprocess
import sys
from pathlib import Path

CATEGORIES = ["tile", "tile-to-tile", "top-to-tile", "tile-to-top", "top", "port"]


def result(margin):
    """A flat func session's result with every check met, and the given assertion margin for clk."""
    rows = [["run", "func", "slow_1p08V_125C", "flat"], ["unannotated", "0"],
            ["worst", "max", "0.5000", "a/CLK", "b/D", "top"], ["worst", "min", "0.0200", "a/CLK", "b/D", "top"]]
    rows += [["violating", side, name, "0", "-"] for side in ("max", "min") for name in CATEGORIES]
    rows += [["clear_pins", "2", "2", "1"],
             ["clear", "max", "clk", "cfg_clk", "1.0000", "sync/Q", "c/D"],
             ["assertion", "clk", f"{8.695 + 1.5 - margin:.4f}", "1.5000", "8.6950", f"{margin:.4f}", "f/RESET_B"],
             ["assertion", "cfg_clk", "3.0000", "1.2000", "17.3900", "15.5900", "g/RESET_B"],
             ["seconds", "1"], ["end"]]
    return "\n".join("\t".join(row) for row in rows) + "\n"


# Each case: name, margin of clk's assertion, the line that flat_report must print
CASES = [
    ("in_time", 2.0, "PASS flat-reset-assertion/func/slow_1p08V_125C: clk: latest assertion 8.195 ns at f/RESET_B, margin to the next edge 2.000 ns"),
    ("late", -0.1, "FAIL flat-reset-assertion/func/slow_1p08V_125C: clk: latest assertion 10.295 ns at f/RESET_B, margin to the next edge -0.100 ns"),
]


def main():
    parser = argparse.ArgumentParser(description="Run flat_report on results with a good and a late reset assertion.")
    parser.add_argument("--report", required=True, help="scripts/flat_report.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    passed = failed = 0
    for name, margin, wanted in CASES:
        path = Path(args.out) / name / "func" / "slow_1p08V_125C" / "flat.tsv"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(result(margin))
        run = subprocess.run([sys.executable, args.report, "timing", str(path)], capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS flat-reset", "FAIL flat-reset"))]
        print("\n".join("    " + line for line in lines))
        expected_exit = 0 if margin >= 0 else 1
        good = any(line.startswith(wanted) for line in lines) and run.returncode == expected_exit
        print(f"[case] {name}: {'as expected' if good else 'not as expected, exit ' + str(run.returncode)}")
        passed += good
        failed += not good
    print(f"test-flat-assertion: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
