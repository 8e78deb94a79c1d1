# Hand-off constraints of each mode and corner
import os
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
ROLES = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
KIT_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"

# The kit has no SRAM view at -40 C, and sign-off times the fast corner with the -55 C one
KIT_MACRO_CORNER = {"fast_1p32V_m40C": "fast_1p32V_m55C"}

# Sign-off's mean arrivals and the session's must agree this closely, or the session is not timing
# the signed-off layout
MEAN_TOLERANCE_PS = 0.1

GENERATOR = "scripts/handoff_sdc.tcl"
MARKER = "Hand-off SDC: done"


class ConstraintsError(Exception):
    pass


def say(text):
    print(f"[handoff] {text}", flush=True)


def sdc_name(block, mode, corner):
    return f"{block}.{mode}.{corner}.sdc"


def libraries(config, corner, view):
    """Liberty of one corner: the kit's cells and macros, and view(macro, role) for a project macro."""
    found = [KIT_LIB / f"sg13g2_stdcell_{corner}.lib"]
    for macro in config.get("macro", []):
        if "lib" in macro:
            found.append(view(macro, ROLES[corner]))
        else:
            found.append(KIT_LIB / f"{macro['name']}_{KIT_MACRO_CORNER.get(corner, corner)}.lib")
    return found


def read_table(path):
    means, references, arrivals = {}, {}, {}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "mean" and len(fields) == 3:
            means[fields[1]] = float(fields[2])
        elif fields[0] == "reference" and len(fields) == 3:
            references[fields[1]] = fields[2]
        elif fields[0] == "pin" and len(fields) == 4:
            arrivals.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    if not ended or not means:
        raise ValueError(f"{path} is unfinished")
    return means, references, arrivals


def write(handoff, block, config, report, odb):
    folder = handoff.out / block
    figures = report.get("figures", {})
    modes = [(mode["name"], list(mode["sdc"])) for mode in config["mode"]]

    # A project macro's view must be the one that sign-off read
    def view(macro, role):
        name = macro["lib"].get(role)
        if name is None:
            raise ConstraintsError(f"signoff/{block}.toml has no {role} Liberty view of {macro['name']}")
        what = "the tile" if macro["name"] == "xtc_tile" else macro["name"]
        return handoff.signed(report, name, f"{what}'s {role} Liberty view")

    # Every clock that sign-off measured at one corner of a mode must have a figure at each
    for mode, _ in modes:
        clocks = set()
        for corner in CORNERS:
            suffix = f"_{mode}_{corner}_ns"
            clocks |= {key[len("clock_arrival_"):-len(suffix)] for key in figures
                       if key.startswith("clock_arrival_") and key.endswith(suffix)}
        if not clocks:
            raise ConstraintsError(f"{block}'s sign-off report has no clock_arrival figure in mode {mode}")
        for clock in sorted(clocks):
            for corner in CORNERS:
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if key not in figures:
                    raise ConstraintsError(f"{block}'s sign-off report has no figure {key}")

    # The kit's files by name, the build's by their path there
    def label(path):
        text = handoff.label(path)
        return path.name if text == str(path) else text

    # One session for each mode and corner, the corner loaded alone as in sign-off
    jobs = []
    for corner in CORNERS:
        libs = [handoff.need(path, f"the {corner} Liberty") for path in libraries(config, corner, view)]
        spef = handoff.need(handoff.source / "signoff" / block / "parasitics" / f"{corner}.spef",
                            f"{block}'s sign-off extraction at {corner}")
        for mode, constraints in modes:
            table = handoff.work / f"{block}.{mode}.{corner}.arrivals.tsv"
            table.unlink(missing_ok=True)
            env = {"HANDOFF_SDC_MODE": mode, "HANDOFF_SDC_CORNER": corner, "HANDOFF_SDC_ROLE": ROLES[corner],
                   "HANDOFF_SDC_CONSTRAINTS": " ".join(constraints), "HANDOFF_SDC_ROOT": str(handoff.root),
                   "HANDOFF_SDC_LIBS": " ".join(str(path) for path in libs),
                   "HANDOFF_SDC_LIB_LABELS": " ".join(label(path) for path in libs),
                   "HANDOFF_SDC_ODB": str(odb), "HANDOFF_SDC_ODB_LABEL": handoff.label(odb),
                   "HANDOFF_SDC_SPEF": str(spef), "HANDOFF_SDC_SPEF_LABEL": handoff.label(spef),
                   "HANDOFF_SDC_OUT": str(folder / sdc_name(block, mode, corner)),
                   "HANDOFF_SDC_ARRIVALS": str(table)}
            command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(handoff.root / GENERATOR)]
            jobs.append((mode, corner, constraints, table, command, env))

    say(f"{block}: constraints of {len(modes)} modes at {len(CORNERS)} corners from {handoff.label(odb)}, "
        f"{handoff.threads} at a time")
    folder.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=max(1, handoff.threads)) as pool:
        runs = [pool.submit(handoff.run, command, env, f"{block}_{mode}_{corner}_sdc.log", MARKER)
                for mode, corner, constraints, table, command, env in jobs]
        for run in runs:
            run.result()

    # Check each mean against sign-off's figure, then record each pin's offset at every corner
    tables = {}
    for mode, corner, constraints, table, command, env in jobs:
        try:
            tables[mode, corner] = read_table(table)
        except (OSError, ValueError) as error:
            raise ConstraintsError(str(error))
        for clock, mean in tables[mode, corner][0].items():
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            if key not in figures:
                raise ConstraintsError(f"{block}'s sign-off report has no figure {key}")
            if abs(mean * 1e9 - figures[key]) * 1e3 > MEAN_TOLERANCE_PS:
                raise ConstraintsError(f"{block} {mode} at {corner}: the mean arrival of {clock} is {mean * 1e9:.6f} ns, "
                                   f"and sign-off's is {figures[key]:.6f} ns")
        target = folder / sdc_name(block, mode, corner)
        handoff.need(target, f"{block}'s {mode} constraints at {corner}")
        handoff.origin[target] = f"{GENERATOR} from {' and '.join(constraints)} on {handoff.label(odb)} at {corner}"
        say(f"  {target.relative_to(handoff.out)} from {' and '.join(constraints)}")

    rows = ["mode,clock,corner,reference_pin,mean_ns,arrival_ns," + ",".join(f"offset_{corner}_ps" for corner in CORNERS)]
    for mode, _ in modes:
        for clock in tables[mode, CORNERS[0]][1]:
            pins = [tables[mode, corner][1].get(clock) for corner in CORNERS]
            for corner, pin in zip(CORNERS, pins):
                offsets = []
                for other in CORNERS:
                    means, _, arrivals = tables[mode, other]
                    if pin not in arrivals.get(clock, {}):
                        raise ConstraintsError(f"{block} {mode}: {pin} is no {clock} register at {other}")
                    offsets.append(f"{(arrivals[clock][pin] - means[clock]) * 1e12:+.3f}")
                means, _, arrivals = tables[mode, corner]
                rows.append(f"{mode},{clock},{corner},{pin},{means[clock] * 1e9:.4f},"
                            f"{arrivals[clock][pin] * 1e9:.4f},{','.join(offsets)}")
            alike = "the same pin at every corner" if len(set(pins)) == 1 else f"{len(set(pins))} pins over {len(CORNERS)} corners"
            say(f"  {mode} {clock}: {alike}")
    result = folder / f"{block}.reference_pins.csv"
    result.write_text("\n".join(rows) + "\n")
    handoff.origin[result] = f"{GENERATOR} arrivals at each corner, means checked against build/signoff/{block}/report.json"
    say(f"  {result.relative_to(handoff.out)}, {len(rows) - 1} reference pins")
