#!/usr/bin/env python3
# Hand-off views of both levels
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import handoff_sdc

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MACRO_CORNER = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CLOCKS = ["clk", "cfg_clk"]


class HandoffError(Exception):
    pass


def say(text):
    print(f"[handoff] {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Handoff:
    def __init__(self, args):
        self.root = Path(args.root).resolve()
        self.source = Path(args.source).resolve()
        self.out = Path(args.out).resolve()
        self.work = Path(args.work).resolve()
        self.threads = args.threads
        self.configs = {"xtc_top": args.top_config}
        self.origin = {}
        self.verdicts = {}
        self.accepted = {}
        for entry in args.accept_fail:
            block, _, checks = entry.partition(":")
            self.accepted[block] = sorted(check for check in checks.split(",") if check)

    # Paths in the configurations name the build folder, which the source folder stands for
    def resolve(self, name):
        parts = Path(name).parts
        if parts and parts[0] == "build":
            return self.source.joinpath(*parts[1:])
        return self.root / name

    def need(self, path, what):
        if not path.is_file():
            raise HandoffError(f"{what} is missing: {path}")
        return path

    # Read a block's configuration and its sign-off report
    def load(self, block):
        config_name = self.configs.get(block, f"signoff/{block}.toml")
        config_path = self.need(self.root / config_name, f"{block}'s sign-off configuration")
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
        report_path = self.need(self.source / "signoff" / block / "report.json",
                                f"{block}'s sign-off report (run 'signoff run signoff/{block}.toml')")
        with open(report_path) as handle:
            report = json.load(handle)
        if report.get("verdict") != "PASS":
            self.accept_failure(block, report)
        self.verdicts[block] = report
        say(f"{block}: SIGNOFF {report['verdict']} in {report_path}")
        return config, report

    # Views from a FAIL verdict only where every failed check was named, and the run ran every check
    def accept_failure(self, block, report):
        verdict = report.get("verdict")
        accepted = self.accepted.get(block)
        if not accepted:
            raise HandoffError(f"{block}'s sign-off verdict is {verdict}, and only PASS is signed off")
        failed = sorted(name for name, check in report.get("checks", {}).items() if check.get("status") not in ("pass", "n/a"))
        if verdict != "FAIL" or report.get("not_run") or not failed or failed != accepted:
            raise HandoffError(f"{block}'s sign-off verdict is {verdict} (failed: {', '.join(failed) or 'none'}; "
                               f"not run: {', '.join(report.get('not_run', [])) or 'none'}), and --accept-fail "
                               f"names only {', '.join(accepted)}")
        say(f"{block}: SIGNOFF FAIL on {', '.join(failed)} alone, built with --accept-fail: NOT SIGNED OFF")

    # A source must carry the content that sign-off read
    def signed(self, report, name, what):
        path = self.need(self.resolve(name), what)
        inputs = report.get("inputs", {})
        if name not in inputs:
            raise HandoffError(f"{what} ({name}) is not among the inputs of {report['name']}'s sign-off")
        if sha256(path) != inputs[name]:
            raise HandoffError(f"{what} ({path}) differs from the file that {report['name']}'s sign-off read")
        return path

    def copy(self, source, target, origin):
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        self.origin[target] = origin
        say(f"  {target.relative_to(self.out)} from {origin}")

    def label(self, path):
        for base, name in ((self.source, "build"), (self.root, "")):
            try:
                relative = path.relative_to(base)
            except ValueError:
                continue
            return str(Path(name) / relative) if name else str(relative)
        return str(path)

    def run(self, command, env, log, marker):
        self.work.mkdir(parents=True, exist_ok=True)
        log_path = self.work / log
        start = time.time()
        with open(log_path, "w") as handle:
            status = subprocess.run(command, env={**os.environ, **env}, stdout=handle,
                                    stderr=subprocess.STDOUT, cwd=self.root).returncode
        text = log_path.read_text(errors="replace")
        if status != 0 or marker not in text:
            tail = "\n".join("    " + line for line in text.splitlines()[-15:])
            raise HandoffError(f"{command[0]} failed (exit {status}), log {log_path}:\n{tail}")
        say(f"  {log} done in {time.time() - start:.0f} s")

    # Database, GDS, netlists, extraction and constraints that every level hands off
    def common(self, block, config, report):
        files = config.get("files", {})
        for key in ("odb", "gds"):
            if key not in files:
                raise HandoffError(f"signoff/{block}.toml names no {key} under [files]")
        odb = self.signed(report, files["odb"], f"{block}'s final database")
        gds = self.signed(report, files["gds"], f"{block}'s GDS")
        folder = self.out / block
        self.copy(gds, folder / f"{block}.gds", files["gds"])

        # Netlists and extraction as sign-off wrote them from the same database
        run = self.source / "signoff" / block
        for name, target in (("final.v", f"{block}.v"), ("final.pg.v", f"{block}.pg.v")):
            path = self.need(run / "layout" / name, f"{block}'s netlist from sign-off")
            self.copy(path, folder / target, self.label(path))
        for corner in CORNERS:
            path = self.need(run / "parasitics" / f"{corner}.spef",
                             f"{block}'s sign-off extraction at {corner}")
            self.copy(path, folder / f"{block}.{corner}.spef", self.label(path))

        # Plain SDC of each mode and corner, with the reference pins that the project's SDC takes there
        modes = config.get("mode", [])
        if not modes:
            raise HandoffError(f"signoff/{block}.toml has no [[mode]]")
        for mode in modes:
            if not mode.get("sdc"):
                raise HandoffError(f"{block} mode {mode.get('name')} has no SDC file")
            for name in mode["sdc"]:
                self.signed(report, name, f"{block}'s {mode['name']} constraints")
        try:
            handoff_sdc.write(self, block, config, report, odb)
        except handoff_sdc.ConstraintsError as error:
            raise HandoffError(str(error))
        return odb

    def views(self, block, odb, lef=None):
        say(f"{block}: pin order{' and abstract' if lef else ''} from {self.label(odb)}")
        pins = self.out / block / f"{block}.pins.csv"
        env = {"HANDOFF_ODB": str(odb), "HANDOFF_PINS": str(pins),
               "HANDOFF_RULES": str(self.root / "flow" / block / "checks.tcl"),
               "HANDOFF_LEF": str(lef) if lef else "",
               "HANDOFF_ANTENNA": str(self.root / "flow" / "xtc_tile" / "lef_antenna.tcl")}
        self.run(["openroad", "-no_init", "-no_splash", "-threads", str(self.threads), "-exit",
                  str(self.root / "scripts" / "handoff_views.tcl")], env, f"{block}_views.log",
                 "Hand-off views: done")
        self.origin[pins] = f"scripts/handoff_views.tcl from {self.label(odb)}"
        if lef:
            self.origin[lef] = (f"write_abstract_lef with the notch cut out and antenna figures "
                                f"from {self.label(odb)}")

    def tile(self):
        say("xtc_tile: checking the sources against sign-off")
        config, report = self.load("xtc_tile")
        odb = self.common("xtc_tile", config, report)
        return odb

    # The tile's views are the ones that the top was signed off with
    def tile_views(self, top_config, top_report):
        macros = [macro for macro in top_config.get("macro", []) if macro.get("name") == "xtc_tile"]
        if len(macros) != 1:
            raise HandoffError("signoff/xtc_top.toml does not name the tile's views under one [[macro]]")
        macro = macros[0]
        folder = self.out / "xtc_tile"
        lef = self.signed(top_report, macro["lef"], "the tile's LEF")
        self.copy(lef, folder / "xtc_tile.lef", macro["lef"])
        for key, corner in MACRO_CORNER.items():
            if key not in macro.get("lib", {}):
                raise HandoffError(f"signoff/xtc_top.toml has no {key} Liberty view of the tile")
            name = macro["lib"][key]
            lib = self.signed(top_report, name, f"the tile's {key} Liberty view")
            self.copy(lib, folder / f"xtc_tile.{corner}.lib", name)

    def top(self):
        say("xtc_top: checking the sources against sign-off")
        config, report = self.load("xtc_top")
        odb = self.common("xtc_top", config, report)
        self.tile_views(config, report)
        return config, odb

    # Mean arrivals that the top's port budgets count from, as sign-off measured them
    def arrivals(self, config):
        say("xtc_top: mean clock arrival at the registers, from sign-off's figures")
        figures = self.verdicts["xtc_top"].get("figures", {})
        rows = ["mode,corner,clock,mean_arrival_ns"]
        for mode in (mode["name"] for mode in config["mode"]):
            for corner in CORNERS:
                for clock in CLOCKS:
                    key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                    if key not in figures:
                        raise HandoffError(f"xtc_top's sign-off report has no figure {key}")
                    rows.append(f"{mode},{corner},{clock},{figures[key]:.3f}")
        result = self.out / "xtc_top" / "xtc_top.clock_arrival.csv"
        result.write_text("\n".join(rows) + "\n")
        self.origin[result] = "clock_arrival figures of build/signoff/xtc_top/report.json"
        say(f"  {result.relative_to(self.out)}, {len(rows) - 1} arrivals")

    def manifest(self):
        lines = ["# Pollux-XTC hand-off, written by scripts/handoff.py",
                 f"# source {self.source}"]
        for block, report in self.verdicts.items():
            if report["verdict"] == "PASS":
                lines.append(f"# {block}: SIGNOFF PASS, signoff {report.get('version', '?')}")
            else:
                lines.append(f"# {block}: SIGNOFF {report['verdict']} (failed: {', '.join(self.accepted[block])}), "
                             f"signoff {report.get('version', '?')}, NOT SIGNED OFF, built with --accept-fail")
        lines.append("# sha256 bytes file source")
        files = sorted(path for path in self.out.rglob("*") if path.is_file() and path.name != "MANIFEST")
        for path in files:
            if path not in self.origin:
                raise HandoffError(f"{path} is in the hand-off folder but was not written by this run")
            lines.append(f"{sha256(path)} {path.stat().st_size} {path.relative_to(self.out)} {self.origin[path]}")
        (self.out / "MANIFEST").write_text("\n".join(lines) + "\n")
        say(f"MANIFEST: {len(files)} files, {sum(path.stat().st_size for path in files) / 1e6:.1f} MB")


def main():
    parser = argparse.ArgumentParser(description="Build the hand-off views from the signed-off databases.")
    parser.add_argument("--root", required=True, help="project root")
    parser.add_argument("--source", required=True, help="build folder that holds the flow and sign-off results")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--work", required=True, help="folder for the tools' logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--top-config", default="signoff/xtc_top.toml",
                        help="the top's sign-off configuration, whose database is handed off")
    parser.add_argument("--accept-fail", action="append", default=[], metavar="BLOCK:CHECK[,CHECK]",
                        help="build from a FAIL verdict of BLOCK whose failed checks are exactly these; "
                             "the views are then not signed off, and the MANIFEST says so")
    args = parser.parse_args()

    # Build beside the final folder and move it in place only once every step passed
    handoff = Handoff(args)
    final = handoff.out
    handoff.out = final.with_name(final.name + ".partial")
    start = time.time()
    try:
        for folder in (final, handoff.out):
            if folder.exists():
                shutil.rmtree(folder)
        handoff.out.mkdir(parents=True)
        say(f"from {handoff.source} into {final}")
        tile_odb = handoff.tile()
        handoff.views("xtc_tile", tile_odb)
        top_config, top_odb = handoff.top()
        handoff.views("xtc_top", top_odb, handoff.out / "xtc_top" / "xtc_top.lef")
        handoff.arrivals(top_config)
        handoff.manifest()
        handoff.out.rename(final)
    except HandoffError as error:
        shutil.rmtree(handoff.out, ignore_errors=True)
        print(f"FAIL handoff: {error}", flush=True)
        print(f"[handoff] nothing written to {final}", flush=True)
        return 1
    say(f"done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
