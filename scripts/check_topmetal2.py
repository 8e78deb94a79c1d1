# TopMetal2 wide-line spacing

import argparse
import sys
import time

import klayout.db as db

# TM2.bR of the SG13G2 layout rules, and its layers
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2_LAYERS = [(134, 0), (134, 2)]
INDUCTOR_LAYER = (27, 0)

parser = argparse.ArgumentParser(description="TM2.bR spacing of wide TopMetal2 lines")
parser.add_argument("gds")
parser.add_argument("--topcell", default="")
args = parser.parse_args()

start = time.time()
name = "topmetal2_spacing"


def fail(message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def um(value):
    return value * layout.dbu


# Read the layout
print(f"{name}: reading {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if args.topcell:
    if not layout.has_cell(args.topcell):
        fail(f"no cell {args.topcell} in {args.gds}")
    top = layout.cell(args.topcell)
else:
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells in {args.gds}, name one with --topcell")
    top = layout.top_cell()
print(f"{name}: top cell {top.name}, read in {time.time() - start:.1f} s")


def layer_region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    return db.Region(top.begin_shapes_rec(index))


# Collect TopMetal2 drawing and pin shapes
metal = db.Region()
found = []
for layer, datatype in TOPMETAL2_LAYERS:
    region = layer_region(layer, datatype)
    if region is not None and not region.is_empty():
        found.append(f"{layer}/{datatype}: {region.count()} shapes")
        metal += region
if not found:
    fail("no TopMetal2 shapes (134/0 or 134/2) in the layout, so the rule cannot be judged")
print(f"{name}: TopMetal2 " + ", ".join(found))
metal.merge()

# Take wide lines from outside inductor areas only
inductor = layer_region(*INDUCTOR_LAYER)
if inductor is not None and not inductor.is_empty():
    print(f"{name}: {inductor.count()} inductor shapes (27/0), no wide line taken inside them")
    outside_inductor = metal - inductor
else:
    outside_inductor = metal.dup()

# Find the widest line by eroding until nothing is left
space = round(SPACE_UM / layout.dbu)
half_wide = round(WIDE_UM / 2 / layout.dbu)
low = 0
high = round(max(outside_inductor.bbox().width(), outside_inductor.bbox().height()) / 2) + 1
while high - low > 1:
    middle = (low + high) // 2
    if outside_inductor.sized(-middle).is_empty():
        high = middle
    else:
        low = middle
print(f"{name}: {metal.count()} merged TopMetal2 polygons, widest line {um(2 * high):.3f} um")

# Keep the parts wider than the rule's width
wide = outside_inductor.sized(-half_wide).sized(half_wide)
wide.merge()
wide_count = wide.count()
print(f"{name}: {wide_count} TopMetal2 shapes wider than {WIDE_UM} um")

# Pair every wide shape with each other polygon closer than the rule's space
polygons = list(metal.each())
pairs = set()
for shape in wide.each():
    halo = db.Region(shape).sized(space - 1)
    owner = None
    neighbours = []
    for index, polygon in enumerate(polygons):
        if not polygon.bbox().overlaps(halo.bbox()):
            continue
        single = db.Region(polygon)
        if not single.interacting(db.Region(shape)).is_empty():
            owner = index
        elif not single.interacting(halo).is_empty():
            neighbours.append(index)
    for index in neighbours:
        pairs.add((min(owner, index), max(owner, index)))
print(f"{name}: close pairs of a wide shape and a line under {SPACE_UM} um away: {len(pairs)}")

# Space check against the wide parts over a parallel run longer than the rule's
# Shielding stays off because each wide part lies on its own line's edges and would hide
# every wide neighbour. With it on, two 6 um lines 4 um apart passed, as they also do in the kit's deck.
violations = metal.separation_check(
    wide,
    space,
    whole_edges=False,
    metrics=db.Metrics.Euclidian,
    min_projection=round(RUN_UM / layout.dbu) + 1,
    shielded=False,
)

# Report each marker once, since two wide lines flag each other
markers = {}
for pair in violations.each():
    markers.setdefault(pair.bbox(), pair)
for box, pair in sorted(markers.items(), key=lambda item: (item[0].left, item[0].bottom)):
    run = max(pair.first.length(), pair.second.length())
    print(
        f"  violation at ({um(box.center().x):.3f}, {um(box.center().y):.3f}) um: "
        f"space {um(pair.distance()):.3f} um over {um(run):.3f} um, "
        f"box ({um(box.left):.3f}, {um(box.bottom):.3f}; {um(box.right):.3f}, {um(box.top):.3f})"
    )

# Judge
elapsed = time.time() - start
rule = f"TM2.bR, min. space {SPACE_UM} um to a line wider than {WIDE_UM} um along a run over {RUN_UM} um"
counts = f"wide shapes: {wide_count}, close pairs: {len(pairs)}, {elapsed:.1f} s"
if markers:
    plural = "s" if len(markers) != 1 else ""
    fail(f"{len(markers)} violation{plural} of {rule} ({counts})")
if wide_count == 0:
    print(
        f"PASS {name}: 0 violations, because no TopMetal2 line is wider than {WIDE_UM} um "
        f"(widest {um(2 * high):.3f} um, {elapsed:.1f} s)"
    )
else:
    print(f"PASS {name}: 0 violations of {rule} ({counts})")
