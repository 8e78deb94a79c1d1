#!/usr/bin/env python3
# Damaged sources for the hand-off
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Folders of the build that the hand-off reads
FOLDERS = [
    "signoff/xtc_tile/layout", "signoff/xtc_tile/parasitics",
    "signoff/xtc_top/layout", "signoff/xtc_top/parasitics",
    "xtc_tile/results/ihp-sg13g2/xtc_tile/base", "xtc_tile/views",
    "xtc_top/results/ihp-sg13g2/xtc_top/eco", "xtc_top/results/ihp-sg13g2/xtc_top/coef_crc",
]
REPORTS = ["signoff/xtc_tile/report.json", "signoff/xtc_top/report.json"]


def remove(path):
    path.unlink()


def set_verdict(path, verdict):
    report = json.loads(path.read_text())
    report["verdict"] = verdict
    path.unlink()
    path.write_text(json.dumps(report))


def fail_checks(path, names):
    report = json.loads(path.read_text())
    report["verdict"] = "FAIL"
    for name in names:
        report["checks"][name]["status"] = "fail"
    path.unlink()
    path.write_text(json.dumps(report))


def drop_figure(path, name):
    report = json.loads(path.read_text())
    del report["figures"][name]
    path.unlink()
    path.write_text(json.dumps(report))


def replace_file(path, text):
    path.unlink()
    path.write_text(text)


def edit_file(path, pattern, replacement):
    text = path.read_text()
    changed = re.sub(pattern, replacement, text, count=1)
    if changed == text:
        raise RuntimeError(f"the damage left {path} unchanged")
    path.unlink()
    path.write_text(changed)


# Each case: name, damage of the mirrored build folder, a pattern of the FAIL line
CASES = [
    ("spef_missing",
     lambda build: remove(build / "signoff/xtc_tile/parasitics/typ_1p20V_25C.spef"),
     r"FAIL handoff: xtc_tile's sign-off extraction at typ_1p20V_25C is missing: "),
    ("top_signoff_open",
     lambda build: set_verdict(build / "signoff/xtc_top/report.json", "OPEN"),
     r"FAIL handoff: xtc_top's sign-off verdict is OPEN(, and only PASS is signed off| \(failed: .*\), "
     r"and --accept-fail names only .*)$"),
    ("tile_gds_rebuilt",
     lambda build: replace_file(build / "xtc_tile/results/ihp-sg13g2/xtc_tile/base/6_final.gds", "rebuilt\n"),
     r"FAIL handoff: xtc_tile's GDS \(.*\) differs from the file that xtc_tile's sign-off read$"),
    ("tile_view_rewritten",
     lambda build: edit_file(build / "xtc_tile/views/xtc_tile_slow.lib", r"max_transition : 0\.6;", "max_transition : 0.7;"),
     r"FAIL handoff: the tile's slow Liberty view \(.*\) differs from the file that xtc_top's sign-off read$"),
    ("arrival_figure_missing",
     lambda build: drop_figure(build / "signoff/xtc_top/report.json", "clock_arrival_cfg_clk_shift_fast_1p32V_m40C_ns"),
     r"FAIL handoff: xtc_top's sign-off report has no figure clock_arrival_cfg_clk_shift_fast_1p32V_m40C_ns$"),
    ("top_netlist_missing",
     lambda build: remove(build / "signoff/xtc_top/layout/final.pg.v"),
     r"FAIL handoff: xtc_top's netlist from sign-off is missing: "),
]

# Cases of a FAIL verdict, run with and without --accept-fail: name, damage, the option, FAIL line
VERDICT_CASES = [
    ("tile_fail_not_accepted",
     lambda build: fail_checks(build / "signoff/xtc_tile/report.json", ["mutants"]),
     [],
     r"FAIL handoff: xtc_tile's sign-off verdict is FAIL, and only PASS is signed off$"),
    ("tile_fail_beyond_accepted",
     lambda build: fail_checks(build / "signoff/xtc_tile/report.json", ["mutants", "drc"]),
     ["--accept-fail", "xtc_tile:mutants"],
     r"FAIL handoff: xtc_tile's sign-off verdict is FAIL \(failed: drc, mutants; not run: none\), "
     r"and --accept-fail names only mutants$"),
    ("top_fail_other_check",
     lambda build: fail_checks(build / "signoff/xtc_top/report.json", ["lvs"]),
     ["--accept-fail", "xtc_tile:mutants", "--accept-fail", "xtc_top:levels"],
     r"FAIL handoff: xtc_top's sign-off verdict is FAIL \(failed: (levels, )?lvs; not run: none\), "
     r"and --accept-fail names only levels$"),
]


# Mirror the build's files as links, so that one case can remove or replace a file
def mirror(source, target):
    shutil.rmtree(target, ignore_errors=True)
    count = 0
    for folder in FOLDERS:
        for path in sorted((source / folder).glob("*")):
            if path.is_file():
                link = target / folder / path.name
                link.parent.mkdir(parents=True, exist_ok=True)
                os.symlink(path, link)
                count += 1
    for report in REPORTS:
        link = target / report
        link.parent.mkdir(parents=True, exist_ok=True)
        os.symlink(source / report, link)
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Run make handoff's driver on damaged copies of a build.")
    parser.add_argument("--handoff", required=True, help="scripts/handoff.py")
    parser.add_argument("--root", required=True)
    parser.add_argument("--source", required=True, help="a build folder with signed-off results")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-config", default="signoff/xtc_top.toml")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--accept-fail", action="append", default=[],
                        help="passed on to the hand-off in the cases of damaged sources")
    args = parser.parse_args()
    source = Path(args.source).resolve()
    out = Path(args.out)

    missing = [report for report in REPORTS if not (source / report).is_file()]
    if missing:
        print(f"FAIL test-handoff: {', '.join(missing)} missing from {source}")
        return 1
    passed = 0
    failed = 0
    accept = [option for entry in args.accept_fail for option in ("--accept-fail", entry)]
    cases = [(name, damage, accept, expected) for name, damage, expected in CASES] + VERDICT_CASES
    for name, damage, options, expected in cases:
        build = out / name / "build"
        count = mirror(source, build)
        try:
            damage(build)
        except (OSError, RuntimeError, KeyError) as error:
            print(f"[case] {name}: cannot be set up, {error}")
            failed += 1
            continue
        print(f"[case] {name}: {count} files linked, expecting '{expected}'", flush=True)
        command = [sys.executable, args.handoff, "--root", args.root, "--source", str(build),
                   "--out", str(out / name / "handoff"), "--work", str(out / name / "work"),
                   "--threads", str(args.threads), "--top-config", args.top_config, *options]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("FAIL")]
        print("\n".join("    " + line for line in lines))
        if result.returncode == 0:
            print(f"[case] {name}: the hand-off passed a damaged build")
            failed += 1
        elif not any(re.match(expected, line) for line in lines):
            print(f"[case] {name}: no such FAIL line")
            failed += 1
        else:
            print(f"[case] {name}: failed as expected")
            passed += 1
        shutil.rmtree(out / name / "handoff", ignore_errors=True)

    print(f"test-handoff: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
