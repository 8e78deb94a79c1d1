#!/usr/bin/env python3
# Flat timing checks

import argparse
import os
import sys

CATEGORIES = ["tile", "tile-to-tile", "top-to-tile", "tile-to-top", "top", "port"]
SIDES = {"max": "setup", "min": "hold"}


class Missing(Exception):
    pass


def first_error(log):
    if not os.path.exists(log):
        return "no log"
    with open(log) as handle:
        for line in handle:
            if "Error" in line or "error" in line:
                return line.strip()
    return "no error line in the log"


def read_result(path):
    """Read one session's results, refusing a missing, unfinished or stale one."""
    log = os.path.splitext(path)[0] + ".log"
    if not os.path.exists(path):
        raise Missing(f"no result in {path} ({first_error(log)})")
    result = {"inputs": [], "pins": {}, "worst": {}, "violating": {}, "cases": [], "means": [], "references": [],
              "clear": []}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "run":
                result["mode"], result["corner"], result["kind"] = fields[1:4]
            elif kind == "input":
                result["inputs"].append((fields[1], int(fields[2])))
            elif kind == "unannotated":
                result["unannotated"] = int(fields[1])
                result["unannotated_names"] = fields[2:]
            elif kind == "case":
                result["cases"].append(fields[1:])
            elif kind == "reference":
                result["references"].append(fields[1:])
            elif kind == "mean":
                result["means"].append(fields[1:])
            elif kind == "worst":
                result["worst"][fields[1]] = fields[2:]
            elif kind == "violating":
                result["violating"].setdefault(fields[1], {})[fields[2]] = (int(fields[3]), fields[4])
            elif kind == "pin":
                result["pins"][fields[1]] = fields[2:]
            elif kind == "clear_pins":
                result["clear_pins"] = fields[1:]
            elif kind == "clear":
                result["clear"].append(fields[1:])
            elif kind == "assertion":
                result.setdefault("assertion", []).append(fields[1:])
            elif kind == "seconds":
                result["seconds"] = int(fields[1])
            elif kind == "end":
                ended = True
    if not ended:
        raise Missing(f"unfinished result in {path}")
    for name, stamp in result["inputs"]:
        if not os.path.exists(name):
            raise Missing(f"stale result in {path}: {name} is gone")
        if int(os.path.getmtime(name)) != stamp:
            raise Missing(f"stale result in {path}: {name} changed after the run")
    return result


def label(path):
    """MODE/CORNER from a result's folder."""
    corner_dir = os.path.dirname(os.path.abspath(path))
    return f"{os.path.basename(os.path.dirname(corner_dir))}/{os.path.basename(corner_dir)}"


def timing(paths):
    failed = False

    def report(status, name, figure):
        nonlocal failed
        failed |= status == "FAIL"
        print(f"{status} {name}: {figure}")

    for path in paths:
        run = label(path)
        try:
            result = read_result(path)
        except Missing as problem:
            for side in SIDES.values():
                report("FAIL", f"flat-{side}/{run}", str(problem))
            continue

        # Annotation and tile case analysis
        count = result["unannotated"]
        names = " ".join(result["unannotated_names"])
        report("PASS" if count == 0 else "FAIL", f"flat-parasitics/{run}",
               f"{count} loaded drivers without parasitics" + (f" ({names})" if count else ""))
        cases = result["cases"]
        unloaded = [case for case in cases if case[2] == "unloaded"]
        wrong = [case for case in cases if case[2] not in (case[1], "unloaded")]
        if cases:
            report("PASS" if not wrong else "FAIL", f"flat-tile-cases/{run}",
                   f"{len(cases) - len(wrong) - len(unloaded)} of {len(cases)} tile pins hold the tile's case value, "
                   f"{len(unloaded)} read by nothing inside"
                   + (f", first miss {wrong[0][0]} at {wrong[0][2]} for {wrong[0][1]}" if wrong else ""))

        # Worst slack and violating endpoints
        for side, word in SIDES.items():
            slack, start, end, category = result["worst"][side]
            counts = result["violating"][side]
            total = sum(number for number, _ in counts.values())
            split = ", ".join(f"{name} {counts[name][0]}" for name in CATEGORIES)
            report("PASS" if float(slack) >= 0 else "FAIL", f"flat-{word}/{run}",
                   f"{float(slack):.3f} ns, {total} violating endpoints ({split})")
            print(f"    worst {word} path ({category}): {start} to {end}")
            for name in CATEGORIES:
                number, least = counts[name]
                if number:
                    print(f"    {name}: {number} endpoints, worst {float(least):.3f} ns")
        # Paths through the flops' clear arcs, which the worst slacks above include
        if "clear_pins" not in result:
            report("FAIL", f"flat-clear-arcs/{run}", "the result has no clear-arc figures")
        else:
            clears, outputs, enabled = result["clear_pins"]
            print(f"    clear arcs: {clears} RESET_B pins, {outputs} outputs of their flops, "
                  f"sta_preset_clear_arcs_enabled {enabled}")
            for side, launch, capture, slack, start, end in result["clear"]:
                if slack == "untimed":
                    print(f"    through clear arcs, {launch} to {capture}, {SIDES[side]}: untimed")
                else:
                    print(f"    through clear arcs, {launch} to {capture}, {SIDES[side]}: {float(slack):.3f} ns, "
                          f"{start} to {end}")
        # Each reset's assertion must clear every flop of its domain before the next clock edge
        if result["kind"] == "flat" and result["mode"] == "func":
            for clock, arrival, earliest, period, margin, pin in result.get("assertion", []) or [["-"] * 6]:
                if arrival in ("untimed", "-"):
                    report("FAIL", f"flat-reset-assertion/{run}", f"{clock}: no reset assertion was timed")
                    continue
                report("PASS" if float(margin) >= 0 else "FAIL", f"flat-reset-assertion/{run}",
                       f"{clock}: latest assertion {float(arrival):.3f} ns at {pin}, margin to the next edge "
                       f"{float(margin):.3f} ns (period {float(period):.3f} ns, earliest clock arrival "
                       f"{float(earliest):.3f} ns)")
        for clock, place, registers, mean in result["means"]:
            print(f"    mean arrival of {clock} at {registers} {place} registers: {float(mean):.3f} ns")
        print(f"    session time {result['seconds']} s")
    return failed


def compare(pairs, limit):
    failed = False
    for pair in pairs:
        flat_path, view_path = pair.split(":")
        run = label(flat_path)
        try:
            flat = read_result(flat_path)
            view = read_result(view_path)
        except Missing as problem:
            for word in SIDES.values():
                print(f"FAIL flat-compare/{word}/{run}: {problem}")
            failed = True
            continue

        # Pins timed in one run only, and differences beyond the limit
        names = sorted(set(flat["pins"]) | set(view["pins"]))
        for index, word in ((1, "setup"), (2, "hold")):
            differences = []
            one_sided = []
            untimed = 0
            clocks = 0
            for name in names:
                flat_slack = flat["pins"].get(name, ["", "none", "none"])[index]
                view_slack = view["pins"].get(name, ["", "none", "none"])[index]
                if flat_slack == "clock" and view_slack == "clock":
                    clocks += 1
                elif flat_slack == "none" and view_slack == "none":
                    untimed += 1
                elif "none" in (flat_slack, view_slack) or "clock" in (flat_slack, view_slack):
                    one_sided.append((name, flat_slack, view_slack))
                else:
                    differences.append((float(flat_slack) - float(view_slack), name, flat_slack, view_slack))
            differences.sort(key=lambda item: -abs(item[0]))
            over = [item for item in differences if abs(item[0]) > limit]
            status = "FAIL" if over or one_sided else "PASS"
            failed |= status == "FAIL"
            largest = (f"largest difference {differences[0][0]:+.3f} ns at {differences[0][1]}"
                       if differences else "no pin timed in both runs")
            print(f"{status} flat-compare/{word}/{run}: {largest}, {len(over)} of {len(differences)} pins over "
                  f"{limit:.3f} ns, {len(one_sided)} timed in one run only, {untimed} without a path in both, "
                  f"{clocks} clock pins left out")
            for difference, name, flat_slack, view_slack in over[:10]:
                print(f"    {name}: flat {float(flat_slack):.3f} ns, view {float(view_slack):.3f} ns, {difference:+.3f} ns")
            for name, flat_slack, view_slack in one_sided[:10]:
                print(f"    {name}: flat {flat_slack}, view {view_slack}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Flat timing checks of xtc_top")
    commands = parser.add_subparsers(dest="command", required=True)
    timing_command = commands.add_parser("timing", help="worst slack of flat runs")
    timing_command.add_argument("results", nargs="+")
    compare_command = commands.add_parser("compare", help="tile pin slack, flat against the tile's view")
    compare_command.add_argument("--limit", type=float, default=0.150)
    compare_command.add_argument("pairs", nargs="+", metavar="FLAT:VIEW")
    arguments = parser.parse_args()
    if arguments.command == "timing":
        failed = timing(arguments.results)
    else:
        failed = compare(arguments.pairs, arguments.limit)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
