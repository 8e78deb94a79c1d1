#!/usr/bin/env python3
# Damaged views of both levels for the hand-off check
import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

MACROS = ["xtc_tile", "xtc_top"]
VIEWS = {
    "lef": "{macro}.lef",
    "pins": "{macro}.pins.csv",
}


class CaseError(Exception):
    pass


def replace(text, pattern, replacement, what, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise CaseError(f"the damage found no {what} to change")
    return changed


def pin_row(text, name):
    for line in text.splitlines():
        if line.startswith(name + ","):
            return line
    raise CaseError(f"the damage found no pin order row for {name}")


def lef_pin(text, name):
    block = re.search(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", text, re.S)
    if not block:
        raise CaseError(f"the damage found no LEF pin {name}")
    return block.group()


def move_lef_pin(text, name, dx, dy):
    block = lef_pin(text, name)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = block.replace(rect.group(), f"RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;")
    return text.replace(block, moved)


def edit_lef_pin(text, name, pattern, replacement, what):
    block = lef_pin(text, name)
    return text.replace(block, replace(block, pattern, replacement, f"{what} of {name}", re.M))


def overlap_line(text):
    found = re.search(r"^ *POLYGON (.*) ;\n", text[text.index("LAYER OVERLAP"):], re.M) \
        if "LAYER OVERLAP" in text else None
    if not found:
        raise CaseError("the damage found no OVERLAP polygon")
    return found.group(), [float(value) for value in found.group(1).split()]


def fill_notch(text):
    line, _ = overlap_line(text)
    width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
    return text.replace(line, f"     RECT  0 0 {width} {height} ;\n")


def narrow_notch(text, step):
    line, values = overlap_line(text)
    xs = values[0::2]
    inner = [x for x in xs if x not in (min(xs), max(xs))]
    if len(set(inner)) != 1:
        raise CaseError("the damage found no notch edge in the OVERLAP polygon")
    narrowed = [value - step if index % 2 == 0 and value == inner[0] else value
                for index, value in enumerate(values)]
    return text.replace(line, f"     POLYGON  {' '.join(f'{value:g}' for value in narrowed)} ;\n")


def notch_of_lef(text):
    """Die size and the notch's width and height from the OVERLAP polygon of an undamaged LEF."""
    _, values = overlap_line(text)
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    xs = values[0::2]
    ys = values[1::2]
    inner_x = [x for x in xs if x not in (min(xs), max(xs))]
    inner_y = [y for y in ys if y not in (min(ys), max(ys))]
    if len(set(inner_x)) != 1 or len(set(inner_y)) != 1:
        raise CaseError("the expectation found no notch corner in the OVERLAP polygon")
    return width, height, inner_x[0], height - inner_y[0]


def lef_rect(text, name):
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lef_pin(text, name))
    return [float(value) for value in rect.groups()]


def expect_narrowed_notch(views, step):
    """The FAIL line for a notch narrowed by step um, in the figures of the undamaged LEF."""
    width, height, notch_width, notch_height = notch_of_lef(views["lef"])
    return re.escape(f"FAIL overlap: the notch in OVERLAP is {notch_width - step:.3f} x {notch_height:.3f} um, "
                     f"and 1/5 of the width by 1/3 of the height is {width / 5:.3f} x {height / 3:.3f} um, "
                     f"within 0.480 x 3.780 um") + "$"


def expect_pin_in_notch(views, name, dx):
    """The FAIL line for a pin moved dx um into the notch, in the figures of the undamaged LEF."""
    x0, y0, x1, y1 = lef_rect(views["lef"], name)
    return re.escape(f"FAIL notch: pin {name} on Metal4 lies in the notch "
                     f"({x0 + dx:.3f} {y0:.3f} {x1 + dx:.3f} {y1:.3f})") + "$"


def edit_pin_row(text, name, column, change):
    row = pin_row(text, name)
    fields = row.split(",")
    fields[column] = change(fields[column])
    return text.replace(row, ",".join(fields))


def widen_lef_pin(text, name):
    block = lef_pin(text, name)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    widened = block.replace(rect.group(), f"RECT  {x0:g} {y0 - 0.1:g} {x1:g} {y1 + 0.1:g} ;")
    return text.replace(block, widened)


# Each case: macro, name, damage of each view, a pattern of the FAIL line that must appear (or a
# function of the undamaged views that gives it, where the line carries the outline's figures)
CASES = [
    ("xtc_tile", "pin_removed_from_lef",
     {"lef": lambda text: re.sub(r"  PIN coef_out\[7\]\n.*?  END coef_out\[7\]\n", "", text, flags=re.S)},
     r"FAIL missing: coef_out\[7\] is missing from LEF$"),
    ("xtc_tile", "pin_removed_from_pin_order",
     {"pins": lambda text: text.replace(pin_row(text, "feed_code[12]") + "\n", "")},
     r"FAIL missing: feed_code\[12\] is missing from the pin order$"),
    ("xtc_tile", "direction_flipped_in_lef",
     {"lef": lambda text: replace(text, r"(  PIN rst_n\n    DIRECTION )INPUT", r"\1OUTPUT", "rst_n direction")},
     r"FAIL direction: rst_n is output in LEF and input in the pin order$"),
    ("xtc_tile", "bus_narrowed_in_pin_order",
     {"pins": lambda text: text.replace(pin_row(text, "west_lat_in[15]") + "\n", "")},
     r"FAIL bus-width: west_lat_in is 16 bits wide in LEF and 15 in the pin order$"),
    ("xtc_tile", "pin_widened_in_lef",
     {"lef": lambda text: widen_lef_pin(text, "scan_in[2]")},
     r"FAIL pin-width: scan_in\[2\] is 0\.400 by 1\.000 um in LEF and 0\.200 by 1\.000 um in the pin order$"),
    ("xtc_tile", "layer_changed_in_pin_order",
     {"pins": lambda text: edit_pin_row(text, "comp_code[3]", 3, lambda layer: "Metal2")},
     r"FAIL layer: comp_code\[3\] is on Metal4 in LEF and on Metal2 in the pin order$"),
    ("xtc_tile", "west_pin_off_partner_height",
     {"lef": lambda text: move_lef_pin(text, "west_lat_in[5]", 0, -2.52),
      "pins": lambda text: edit_pin_row(text, "west_lat_in[5]", 5, lambda y: f"{float(y) - 2.52:.3f}")},
     r"FAIL partner-height: west_lat_in\[5\] at y [0-9.]+ um, its partner east_lat_out\[5\] at [0-9.]+ um in LEF$"),
    ("xtc_tile", "partner_on_the_same_edge",
     {"pins": lambda text: edit_pin_row(text, "scan_out[4]", 2, lambda edge: "west")},
     r"FAIL partner: scan_in\[4\] is on the west edge and its partner scan_out\[4\] on the west edge$"),
    ("xtc_tile", "unreadable_lef_line",
     {"lef": lambda text: replace(text, r"(  PIN adv\n)", r"\1    FOO BAR ;\n", "PIN adv")},
     r"FAIL parse: .*xtc_tile\.lef:\d+: unexpected 'FOO BAR ;'"),
    ("xtc_top", "overlap_missing",
     {"lef": lambda text: replace(text, r"^ *LAYER OVERLAP ;\n *POLYGON .*\n", "", "OVERLAP shape", re.M)},
     r"FAIL overlap: the LEF has no OVERLAP shape$"),
    ("xtc_top", "overlap_over_the_notch",
     {"lef": fill_notch},
     r"FAIL overlap: OVERLAP covers the whole outline and leaves no notch$"),
    ("xtc_top", "overlap_notch_narrowed",
     {"lef": lambda text: narrow_notch(text, 4.8)},
     lambda views: expect_narrowed_notch(views, 4.8)),
    ("xtc_top", "obstruction_in_notch",
     {"lef": lambda text: replace(text, r"^(    LAYER Metal5 ;\n)", r"\1     RECT  500 1300 600 1400 ;\n",
                                  "Metal5 obstruction", re.M)},
     r"FAIL notch: an obstruction on Metal5 reaches into the notch \(500\.000 1300\.000 600\.000 1400\.000\)$"),
    ("xtc_top", "pin_in_notch",
     {"lef": lambda text: move_lef_pin(text, "axi_araddr[0]", -1000, 0),
      "pins": lambda text: edit_pin_row(text, "axi_araddr[0]", 4, lambda x: f"{float(x) - 1000:.3f}")},
     lambda views: expect_pin_in_notch(views, "axi_araddr[0]", -1000)),
    ("xtc_top", "input_without_gate_area",
     {"lef": lambda text: edit_lef_pin(text, "rst_n", r"^ *ANTENNAMODEL .*\n *ANTENNAGATEAREA .*\n", "",
                                       "gate area")},
     r"FAIL antenna: rst_n \(input\) has no ANTENNAGATEAREA$"),
    ("xtc_top", "output_without_diffusion_area",
     {"lef": lambda text: edit_lef_pin(text, "pix_in_ready", r"^ *ANTENNADIFFAREA .*\n", "", "diffusion area")},
     r"FAIL antenna: pix_in_ready \(output\) has no ANTENNADIFFAREA$"),
    ("xtc_top", "gate_area_on_another_layer",
     {"lef": lambda text: edit_lef_pin(text, "scan_en", r"(ANTENNAGATEAREA \S+ LAYER )Metal4", r"\1Metal2",
                                       "gate area layer")},
     r"FAIL antenna: scan_en gives ANTENNAGATEAREA on Metal2, and its shapes are on Metal4$"),
]


def run_check(args, folder, macro):
    rules = ["--pairs"] + (shlex.split(args.top_rules) if macro == "xtc_top" else [])
    command = [sys.executable, str(args.check), "--macro", macro, *rules,
               "--lef", str(folder / VIEWS["lef"].format(macro=macro)),
               "--pins", str(folder / VIEWS["pins"].format(macro=macro))]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Run the hand-off check on damaged copies of each level's LEF "
                                                 "and pin order.")
    parser.add_argument("--check", required=True)
    parser.add_argument("--views", required=True, help="the hand-off folder, with a folder for each level")
    parser.add_argument("--top-rules", required=True, help="the check's options for the top, as make check-handoff "
                                                           "gives them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    out = Path(args.out)

    originals = {}
    for macro in MACROS:
        files = {key: views / macro / name.format(macro=macro) for key, name in VIEWS.items()}
        missing = [str(path) for path in files.values() if not path.is_file()]
        if missing:
            print(f"FAIL test-check-handoff: {', '.join(missing)} missing; run make handoff first")
            return 1
        originals[macro] = {key: path.read_text() for key, path in files.items()}
    passed = 0
    failed = 0

    # The undamaged copies must pass, or the cases prove nothing
    for macro in MACROS:
        folder = out / f"clean_{macro}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for key, name in VIEWS.items():
            (folder / name.format(macro=macro)).write_text(originals[macro][key])
        status, output = run_check(args, folder, macro)
        if status == 0:
            print(f"[case] clean {macro}: the check passed the undamaged copy")
            passed += 1
        else:
            print(f"[case] clean {macro}: the check failed the undamaged copy:")
            print("\n".join("    " + line for line in output.splitlines() if line.startswith("FAIL")))
            failed += 1

    for macro, name, damage, expected in CASES:
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        try:
            for key, view in VIEWS.items():
                view = view.format(macro=macro)
                text = originals[macro][key]
                if key in damage:
                    changed = damage[key](text)
                    if changed == text:
                        raise CaseError(f"the damage left {view} unchanged")
                    text = changed
                (folder / view).write_text(text)
        except CaseError as error:
            print(f"[case] {name}: cannot be set up, {error}")
            failed += 1
            continue
        if callable(expected):
            try:
                expected = expected(originals[macro])
            except CaseError as error:
                print(f"[case] {name}: cannot be set up, {error}")
                failed += 1
                continue
        status, output = run_check(args, folder, macro)
        lines = [line for line in output.splitlines() if line.startswith("FAIL")]
        print(f"[case] {macro} {name}, expecting '{expected}'")
        print("\n".join("    " + line for line in lines))
        if status == 0:
            print(f"[case] {name}: the check passed a damaged copy")
            failed += 1
        elif not any(re.match(expected, line) for line in lines):
            print(f"[case] {name}: no such FAIL line")
            failed += 1
        else:
            print(f"[case] {name}: failed as expected")
            passed += 1

    print(f"test-check-handoff: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
