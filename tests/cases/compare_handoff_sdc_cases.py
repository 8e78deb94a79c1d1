#!/usr/bin/env python3
# Damaged hand-off SDC for the port slack comparison
import argparse
import csv
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVEL = "xtc_top"
MODE = "func"
CORNER = "slow_1p08V_125C"
OTHER_CORNER = "fast_1p32V_m40C"
SDC = f"{LEVEL}.{MODE}.{CORNER}.sdc"
ITEM = re.escape(f"FAIL compare-handoff-sdc/{LEVEL}/{MODE}/{CORNER}: ")


def reference_pins(handoff):
    with open(handoff / LEVEL / f"{LEVEL}.reference_pins.csv") as handle:
        rows = list(csv.DictReader(handle))
    return {(row["mode"], row["clock"], row["corner"]): row["reference_pin"] for row in rows}


def edit(text, pattern, replacement, count=1):
    changed, made = re.subn(pattern, replacement, text, count=count, flags=re.MULTILINE)
    if made != count:
        raise RuntimeError(f"'{pattern}' matched {made} times, not {count}")
    return changed


# The slow corner's clk register swapped for the fast corner's, 71.5 ps earlier at the slow corner
def moved_pin(text, pins):
    ours = pins[MODE, "clk", CORNER]
    theirs = pins[MODE, "clk", OTHER_CORNER]
    return text.replace(f"{{{ours}}}", f"{{{theirs}}}")


# Each case: name, damage of the SDC's text (None removes the file), a pattern of a FAIL line
CASES = [
    ("intact", lambda text, pins: text, None),
    ("reference_pin_moved", moved_pin,
     ITEM + r"\S+ (setup|hold) slack .* ps apart$"),
    ("budget_raised",
     lambda text, pins: edit(text, r"-max 3\.5 (\[get_ports \{pix_in_data)", r"-max 3.6 \1"),
     ITEM + r"pix_in_\S+ setup slack .* (99\.99\d|100\.00\d) ps apart$"),
    ("budget_by_2ps",
     lambda text, pins: edit(text, r"-max 4\.35 (\[get_ports pix_in_ready\])", r"-max 4.352 \1"),
     ITEM + r"pix_in_ready setup slack .* (1\.99\d|2\.00\d) ps apart$"),
    ("delay_dropped",
     lambda text, pins: edit(text, r"^set_output_delay .* \[get_ports pix_in_ready\]\n", "", count=2),
     ITEM + r"pix_in_ready (setup|hold) is timed by the project's SDC only"),
    ("clear_arcs_off",
     lambda text, pins: edit(text, r"^set sta_preset_clear_arcs_enabled 1\n", ""),
     ITEM + r"clear arcs \S+ (setup|hold) is timed by the project's SDC only"),
    ("helper_sourced",
     lambda text, pins: "source /opt/signoff/sdc.tcl\n" + text,
     ITEM + r"the hand-off SDC: no port slacks \(.*calls source /opt/signoff/sdc\.tcl\)$"),
    ("sdc_missing", None,
     ITEM + r"the hand-off SDC: no port slacks"),
]


# Link the hand-off's files, so that one case can replace a file
def mirror(source, target):
    shutil.rmtree(target, ignore_errors=True)
    count = 0
    for path in sorted(source.glob("*/*")):
        if path.is_file():
            link = target / path.parent.name / path.name
            link.parent.mkdir(parents=True, exist_ok=True)
            link.symlink_to(path)
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Run the port slack comparison on damaged hand-off SDC.")
    parser.add_argument("--compare", required=True, help="scripts/compare_handoff_sdc.py")
    parser.add_argument("--root", required=True)
    parser.add_argument("--source", required=True, help="build folder with sign-off's results")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-config", default="signoff/xtc_top.toml")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    handoff = Path(args.handoff).resolve()
    out = Path(args.out).resolve()

    original = handoff / LEVEL / SDC
    if not original.is_file():
        print(f"FAIL test-compare-handoff-sdc: {original} is missing; run make handoff first")
        return 1
    pins = reference_pins(handoff)
    passed = 0
    failed = 0
    for name, damage, expected in CASES:
        folder = out / name
        count = mirror(handoff, folder / "handoff")
        target = folder / "handoff" / LEVEL / SDC
        target.unlink()
        try:
            if damage:
                text = original.read_text()
                changed = damage(text, pins)
                if name != "intact" and changed == text:
                    raise RuntimeError("the damage left the SDC unchanged")
                target.write_text(changed)
        except (OSError, RuntimeError, KeyError) as error:
            print(f"[case] {name}: cannot be set up, {error}")
            failed += 1
            continue
        wanted = f"a FAIL line matching '{expected}'" if expected else "a pass"
        print(f"[case] {name}: {count} files linked, expecting {wanted}", flush=True)
        command = [sys.executable, args.compare, "--root", args.root, "--source", args.source,
                   "--handoff", str(folder / "handoff"), "--work", str(folder / "work"),
                   "--threads", str(args.threads), "--levels", LEVEL, "--modes", MODE, "--corners", CORNER, "--top-config", args.top_config]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"(FAIL|PASS) ", line)]
        print("\n".join("    " + line for line in lines))
        if expected is None:
            good = result.returncode == 0 and any(line.startswith("PASS compare-handoff-sdc:") for line in lines)
            verdict = "passed as expected" if good else "the comparison failed the intact hand-off"
        elif result.returncode == 0:
            good, verdict = False, "the comparison passed a damaged SDC"
        elif not any(re.match(expected, line) for line in lines):
            good, verdict = False, "no such FAIL line"
        else:
            good, verdict = True, "failed as expected"
        print(f"[case] {name}: {verdict}")
        passed += good
        failed += not good

    print(f"test-compare-handoff-sdc: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
