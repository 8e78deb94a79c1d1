#!/usr/bin/env python3
# Port slacks under the hand-off SDC against the project's SDC
import argparse
import os
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import handoff_sdc

LEVELS = ["xtc_tile", "xtc_top"]
SIDES = {"project": "the project's SDC", "handoff": "the hand-off SDC"}
CHECKS = {"setup": 3, "hold": 4}
SHOWN = 5
TIMEOUT = 1800


def say(text):
    print(f"[compare] {text}", flush=True)


class Compare:
    def __init__(self, args):
        self.root = Path(args.root).resolve()
        self.source = Path(args.source).resolve()
        self.handoff = Path(args.handoff).resolve()
        self.work = Path(args.work).resolve()
        self.limit = args.limit_ps
        self.configs = {}
        names = {"xtc_top": args.top_config}
        for level in args.levels:
            with open(self.root / names.get(level, f"signoff/{level}.toml"), "rb") as handle:
                self.configs[level] = tomllib.load(handle)

    def resolve(self, name):
        parts = Path(name).parts
        if parts and parts[0] == "build":
            return self.source.joinpath(*parts[1:])
        return self.root / name

    # The project's side reads what sign-off read; the hand-off's side reads the hand-off and the kit
    def session(self, level, mode, corner, side):
        config = self.configs[level]
        sdc = " ".join(dict((item["name"], item["sdc"]) for item in config["mode"])[mode])
        folder = self.work / level / mode / corner
        env = {"PORT_SLACKS_SIDE": side, "PORT_SLACKS_RESULT": str(folder / f"{side}.tsv"),
               "SIGNOFF_MODE": mode, "SIGNOFF_CORNER": corner, "SIGNOFF_ROLE": handoff_sdc.ROLES[corner]}
        if side == "project":
            libs = handoff_sdc.libraries(config, corner, lambda macro, role: self.resolve(macro["lib"][role]))
            env.update(PORT_SLACKS_ODB=str(self.resolve(config["files"]["odb"])), PORT_SLACKS_SDC=sdc,
                       PORT_SLACKS_SPEF=str(self.source / "signoff" / level / "parasitics" / f"{corner}.spef"),
                       PORT_SLACKS_ROOT=str(self.root))
        else:
            libs = handoff_sdc.libraries(
                config, corner, lambda macro, role: self.handoff / macro["name"] / f"{macro['name']}.{corner}.lib")
            env.update(PORT_SLACKS_NETLIST=str(self.handoff / level / f"{level}.v"), PORT_SLACKS_TOP=level,
                       PORT_SLACKS_SPEF=str(self.handoff / level / f"{level}.{corner}.spef"),
                       PORT_SLACKS_SDC=str(self.handoff / level / handoff_sdc.sdc_name(level, mode, corner)))
        env["PORT_SLACKS_LIBS"] = " ".join(str(path) for path in libs)
        return folder, env

    def run(self, level, mode, corner, side):
        folder, env = self.session(level, mode, corner, side)
        folder.mkdir(parents=True, exist_ok=True)
        result = Path(env["PORT_SLACKS_RESULT"])
        result.unlink(missing_ok=True)
        log = folder / f"{side}.log"
        start = time.time()
        # The hand-off's side runs in plain OpenSTA, which reads a netlist without the kit's LEF
        timer = "openroad" if side == "project" else "sta"
        command = [timer, "-no_init", "-no_splash", "-threads", "1", "-exit", str(self.root / "scripts" / "port_slacks.tcl")]
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT,
                                        cwd=folder, timeout=TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        say(f"{level} {mode} {corner} with {SIDES[side]}: exit {status} in {time.time() - start:.0f} s, log {log}")
        return result, log

    @staticmethod
    def read(result, log):
        if not result.is_file():
            lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
            errors = [line for line in lines if "rror" in line][:1]
            raise ValueError(f"no port slacks ({'; '.join(errors) or 'no error in the log'})")
        ports = {}
        ended = False
        for line in result.read_text().splitlines():
            fields = line.split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = fields
            elif fields[0] == "clear" and len(fields) == 4:
                # The worst paths through clear arcs of one pair of clocks, compared as a port is
                name = f"clear arcs {fields[1]}"
                ports[name] = ["clear", name, "-", fields[2], fields[3]]
            else:
                raise ValueError(f"{result}: cannot read '{line}'")
        if not ended:
            raise ValueError(f"{result} is unfinished")
        return ports

    # Every port must be timed alike by both, to the limit
    def compare(self, level, mode, corner, results):
        item = f"compare-handoff-sdc/{level}/{mode}/{corner}"
        failures = []
        tables = {}
        for side, (result, log) in results.items():
            try:
                tables[side] = self.read(result, log)
            except ValueError as error:
                failures.append(f"FAIL {item}: {SIDES[side]}: {error}")
        if failures:
            return failures, None
        project, handoff = tables["project"], tables["handoff"]
        worst = {check: (0.0, "-") for check in CHECKS}
        timed = {check: 0 for check in CHECKS}
        # The clock pairs through clear arcs first, then the ports by name
        for port in sorted(set(project) | set(handoff), key=lambda name: (not name.startswith("clear arcs"), name)):
            for side, table in tables.items():
                if port not in table:
                    failures.append(f"FAIL {item}: {port} is missing from the report of {SIDES[side]}")
            if port not in project or port not in handoff:
                continue
            for check, column in CHECKS.items():
                ours, theirs = project[port][column], handoff[port][column]
                if ours == "untimed" and theirs == "untimed":
                    continue
                if "untimed" in (ours, theirs):
                    only = SIDES["project" if theirs == "untimed" else "handoff"]
                    failures.append(f"FAIL {item}: {port} {check} is timed by {only} only "
                                    f"(project {ours}, hand-off {theirs})")
                    continue
                timed[check] += 1
                apart = abs(float(ours) - float(theirs)) * 1e3
                if apart > worst[check][0]:
                    worst[check] = (apart, port)
                if apart > self.limit:
                    failures.append(f"FAIL {item}: {port} {check} slack {float(ours):.4f} ns with the project's SDC, "
                                    f"{float(theirs):.4f} ns with the hand-off SDC, {apart:.3f} ps apart")
        summary = (len(project), timed, worst)
        return failures, summary


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks under the hand-off SDC and the project's SDC.")
    parser.add_argument("--root", required=True, help="project root")
    parser.add_argument("--source", required=True, help="build folder with sign-off's results")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder for the sessions' reports")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=handoff_sdc.CORNERS)
    parser.add_argument("--limit-ps", type=float, default=1.0)
    parser.add_argument("--top-config", default="signoff/xtc_top.toml",
                        help="the top's sign-off configuration, whose views are compared")
    args = parser.parse_args()

    compare = Compare(args)
    start = time.time()
    runs = [(level, mode, corner) for level in args.levels for mode in args.modes for corner in args.corners]
    say(f"{len(runs)} level, mode and corner runs, two sessions each, {args.threads} at a time, limit {args.limit_ps} ps")
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        sessions = {(run, side): pool.submit(compare.run, *run, side) for run in runs for side in SIDES}
        results = {key: future.result() for key, future in sessions.items()}

    failed = 0
    rows = []
    for run in runs:
        failures, summary = compare.compare(*run, {side: results[run, side] for side in SIDES})
        for line in failures[:SHOWN]:
            print(line)
        if len(failures) > SHOWN:
            print(f"FAIL compare-handoff-sdc/{'/'.join(run)}: {len(failures) - SHOWN} more")
        failed += len(failures)
        if summary:
            ports, timed, worst = summary
            rows.append((run, ports, timed, worst, len(failures)))

    print(f"{'level':9} {'mode':6} {'corner':16} {'ports':>5} {'setup':>6} {'hold':>6} "
          f"{'setup ps':>9} {'hold ps':>8}  worst port (setup, hold)")
    for (level, mode, corner), ports, timed, worst, count in rows:
        print(f"{level:9} {mode:6} {corner:16} {ports:5d} {timed['setup']:6d} {timed['hold']:6d} "
              f"{worst['setup'][0]:9.3f} {worst['hold'][0]:8.3f}  {worst['setup'][1]}, {worst['hold'][1]}")
    elapsed = time.time() - start
    if failed or len(rows) != len(runs):
        print(f"FAIL compare-handoff-sdc: {failed} failures over {len(runs)} runs, in {elapsed:.0f} s")
        return 1
    largest = max(max(worst["setup"][0], worst["hold"][0]) for _, _, _, worst, _ in rows)
    print(f"PASS compare-handoff-sdc: {len(runs)} runs, every port and every pair of clocks through clear arcs "
          f"alike within {args.limit_ps} ps "
          f"(largest {largest:.3f} ps), in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
