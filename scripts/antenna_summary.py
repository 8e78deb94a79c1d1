# Strict antenna report summary

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
KIT_METAL_LIMIT = 200.0
GATPOLY = (5, 0)
SHOWN = 40

parser = argparse.ArgumentParser(description="Summarize and judge a strict antenna report")
parser.add_argument("report")
parser.add_argument("--gds", default="")
parser.add_argument("--topcell", default="")
parser.add_argument("--limit", type=float, default=220.0)
args = parser.parse_args()
name = "antenna_strict"


def gates_text(count):
    return f"{count} gate" if count == 1 else f"{count} gates"


def fail(message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


# Read the report
report = rdb.ReportDatabase("")
try:
    report.load(args.report)
except RuntimeError as error:
    fail(f"cannot read {args.report}: {error}")

# Collect each flagged gate with its ratios, once per gate
gates = {}
categories = collections.Counter()
unjudged = collections.Counter()
for item in report.each_item():
    category = report.category_by_id(item.category_id()).name()
    categories[category] += 1
    polygon = None
    ratios = {}
    for value in item.each_value():
        if value.is_polygon() and polygon is None:
            polygon = value.polygon()
        elif value.is_float() and value.tag_id:
            ratios[report.tag_name(value.tag_id).removesuffix("_ratio")] = value.float()
    if polygon is None or not ratios:
        if re.match(r"Ant\.[bd]_", category):
            unjudged[category] += 1
        continue
    key = str(polygon.bbox())
    gate = gates.setdefault(key, {"polygon": polygon, "ratios": ratios, "categories": []})
    gate["categories"].append(category)

print(f"{name}: {sum(categories.values())} items in {args.report}")
for category, count in sorted(categories.items()):
    print(f"  {category}: {count}")


# Cumulative metal and via ratios, as the deck sums them
def cumulative(ratios, layers):
    return sum(ratios.get(layer, 0.0) for layer in layers)


for gate in gates.values():
    ratios = gate["ratios"]
    gate["metal"] = cumulative(ratios, METALS)
    gate["via"] = cumulative(ratios, VIAS)
    flagged = [category for category in gate["categories"] if category.startswith("Ant.b_")]
    gate["first_metal"] = min(
        (METAL_NAMES.index(category.split("_", 1)[1]) for category in flagged), default=None
    )
    contributing = [f"{metal} {ratios[metal]:.1f}" for metal in METALS if ratios.get(metal, 0.0) > 0.0]
    gate["layers"] = ", ".join(contributing) if contributing else "none"
    gate["via_flagged"] = [category for category in gate["categories"] if category.startswith(("Ant.d_", "Ant.f_"))]

# Name the cell instance under each gate from the GDS
if args.gds:
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.topcell) if args.topcell else layout.top_cell()
    if top is None:
        fail(f"no cell {args.topcell} in {args.gds}")
    gatpoly = layout.find_layer(*GATPOLY)
    for gate in gates.values():
        probe = gate["polygon"].bbox().to_itype(layout.dbu)
        shapes = top.begin_shapes_rec_touching(gatpoly, probe)
        gate["where"] = "unknown"
        if not shapes.at_end():
            names = []
            for element in shapes.path():
                instance = element.inst()
                label = instance.property(1)
                names.append(f"{label if label is not None else '?'}")
            leaf = layout.cell(shapes.cell_index()).name
            gate["where"] = "/".join(names) + f" ({leaf})"

# Group the gates of one cell input, which share a net and so a ratio
inputs = {}
for gate in gates.values():
    where = gate.get("where", "unknown")
    key = (where, round(gate["metal"], 3)) if where != "unknown" else str(gate["polygon"].bbox())
    inputs.setdefault(key, []).append(gate)


def input_text(count):
    return f"{count} cell input" if count == 1 else f"{count} cell inputs"


# List the inputs, worst first
ordered = sorted(gates.values(), key=lambda gate: gate["metal"], reverse=True)
metal_gates = [gate for gate in ordered if gate["first_metal"] is not None]
metal_inputs = [group for group in inputs.values() if group[0]["first_metal"] is not None]
via_count = sum(1 for gate in ordered if gate["via_flagged"])
print(
    f"{name}: {gates_text(len(metal_gates))} ({input_text(len(metal_inputs))}) over the metal ratio "
    f"of {KIT_METAL_LIMIT:g} (Ant.b), {via_count} over a via ratio (Ant.d)"
)
for group in sorted(inputs.values(), key=lambda group: group[0]["metal"], reverse=True)[:SHOWN]:
    gate = group[0]
    center = gate["polygon"].bbox().center()
    first = METAL_NAMES[gate["first_metal"]] if gate["first_metal"] is not None else "none"
    area = sum(member["polygon"].area() for member in group)
    print(
        f"  ratio {gate['metal']:7.1f} at ({center.x:.3f}, {center.y:.3f}) um, "
        f"{gates_text(len(group))} of {area:.3f} um2, from {first}, layers {gate['layers']}, "
        f"via ratio {gate['via']:.1f}, {gate.get('where', '')}"
    )
if len(inputs) > SHOWN:
    print(f"  ... {len(inputs) - SHOWN} more cell inputs in the report")

# Judge metal ratios on the limit, and every other finding as the kit states it
problems = []
over = [gate for gate in metal_gates if gate["metal"] > args.limit]
over_inputs = [group for group in metal_inputs if group[0]["metal"] > args.limit]
if over:
    problems.append(f"{gates_text(len(over))} ({input_text(len(over_inputs))}) over a metal ratio of {args.limit:g}")
via_flagged = [gate for gate in ordered if gate["via_flagged"]]
if via_flagged:
    worst_via = max(gate["via"] for gate in via_flagged)
    problems.append(f"{gates_text(len(via_flagged))} over the kit's via ratio (worst {worst_via:.1f})")
other = {category: count for category, count in categories.items() if not re.match(r"Ant\.[bd]_", category)}
if other:
    problems.append("other findings: " + ", ".join(f"{category} {count}" for category, count in sorted(other.items())))
if unjudged:
    problems.append(f"{sum(unjudged.values())} items without a gate or ratio")

worst = f"worst metal ratio {ordered[0]['metal']:.1f}" if ordered else "no gate flagged"
if problems:
    fail(f"{'; '.join(problems)}; {worst}")
print(
    f"PASS {name}: {gates_text(len(metal_gates))} ({input_text(len(metal_inputs))}) over {KIT_METAL_LIMIT:g}, "
    f"none over {args.limit:g}; {worst}"
)
