#!/usr/bin/env python3
"""Stage stamps of a block's flow, from the content of each stage's inputs."""

import argparse
import hashlib
import os
import re
import sys

import yaml

# Flow stages and the ORFS stages whose variables they read
ORFS_STAGES = {
    "synth": ["synth"],
    "floorplan": ["floorplan"],
    "place": ["place"],
    "cts": ["cts"],
    "route": ["grt", "route"],
    "final": ["final"],
    "eco": ["final"],
    "abstract": ["generate_abstract"],
}

# Settings that variables.yaml gives no stage
EXTRA_STAGES = {
    "FASTROUTE_TCL": {"floorplan", "grt"},
}

SOURCE_WORD = re.compile(r"[\w$./{}()-]+\.(?:tcl|sdc|py|sv|v|mk)\b")


def load_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if "=" not in line:
                continue
            name, value = line.split("=", 1)
            settings[name.strip()] = " ".join(value.split())
    return settings


def variable_stages(flow_home):
    path = os.path.join(flow_home, "scripts", "variables.yaml")
    with open(path) as handle:
        data = yaml.safe_load(handle)
    stages = {name: set(found) for name, found in EXTRA_STAGES.items()}
    for name, entry in data.items():
        if isinstance(entry, dict) and "stages" in entry:
            stages[name] = set(entry["stages"])
    return stages


# The block's own build folder, whose files the flow writes: the same stage could otherwise stamp
# differently before and after one of them exists
OWN_OUTPUTS = []


def project_file(word, root, base):
    for folder in (base, root):
        path = os.path.normpath(os.path.join(folder, word))
        if any(path.startswith(own + os.sep) for own in OWN_OUTPUTS):
            return None
        if os.path.isfile(path) and path.startswith(root + os.sep):
            return path
    return None


def referenced_files(value, root, seen):
    """Project files named in a setting, and the scripts that those source."""
    found = []
    pending = [(word, root) for word in value.split()]
    while pending:
        word, base = pending.pop()
        path = project_file(word, root, base)
        if path is None or path in seen:
            continue
        seen.add(path)
        found.append(path)
        if path.endswith((".tcl", ".sdc", ".mk")):
            with open(path, errors="replace") as handle:
                text = handle.read()
            for name in SOURCE_WORD.findall(text):
                pending.append((name, os.path.dirname(path)))
                pending.append((os.path.basename(name), os.path.dirname(path)))
    return found


def portable(value, root, flow_home):
    value = value.replace(root, ".")
    return value.replace(flow_home, "$FLOW_HOME")


def stage_digest(stage, previous, settings, stages_of, root, flow_home, extra):
    digest = hashlib.sha256()
    digest.update(f"stage {stage}\nafter {previous}\n".encode())
    wanted = set(ORFS_STAGES[stage])
    seen = set()
    if extra:
        settings = dict(settings, **{f"stage file {stage}": " ".join(extra)})
    for name in sorted(settings):
        known = stages_of.get(name, wanted if name.startswith("stage file") else None)
        if known is not None and "All stages" not in known and not known & wanted:
            continue
        value = settings[name]
        digest.update(f"{name}={portable(value, root, flow_home)}\n".encode())
        for path in referenced_files(value, root, seen):
            with open(path, "rb") as handle:
                content = handle.read()
            relative = os.path.relpath(path, root)
            digest.update(f"file {relative} {hashlib.sha256(content).hexdigest()}\n".encode())
    return digest.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--abstract-after", default="place")
    parser.add_argument("--work-home", help="the block's build folder, left out of the stamps")
    parser.add_argument("--extra", action="append", default=[], metavar="STAGE=FILE",
                        help="a script that a stage runs beyond what its settings name")
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    root = os.path.realpath(args.root)
    if args.work_home:
        OWN_OUTPUTS.append(os.path.normpath(os.path.join(root, os.path.relpath(
            os.path.abspath(args.work_home), os.path.abspath(args.root)))))
    flow_home = os.path.realpath(args.flow_home)
    settings = load_settings(args.settings)
    stages_of = variable_stages(flow_home)

    extra = {}
    for entry in args.extra:
        stage, path = entry.split("=", 1)
        extra.setdefault(stage, []).append(path)

    stamps = {}
    previous = "none"
    for stage in args.stages:
        if stage not in ORFS_STAGES:
            sys.exit(f"stamp.py: unknown stage {stage}")
        after = stamps.get(args.abstract_after, "none") if stage == "abstract" else previous
        stamps[stage] = stage_digest(stage, after, settings, stages_of, root, flow_home,
                                     extra.get(stage, []))
        if stage != "abstract":
            previous = stamps[stage]

    print(" ".join(f"{stage}={stamp}" for stage, stamp in stamps.items()))


if __name__ == "__main__":
    main()
