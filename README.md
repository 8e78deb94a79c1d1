# Pollux-XTC

Pollux-XTC is the data-line crosstalk compensator of a 4K OLED timing controller. It takes the
panel's pixel stream six pixels (180 bits) a beat, predicts for every subpixel the error that its
own data line and its two neighbors couple into it, and pre-distorts the 10-bit code, bit-exact
against the reference model. It is a hard macro in IHP SG13G2 at 115 MHz: a top level, `xtc_top`,
with six copies of one hardened tile, `xtc_tile`, and six 512x64 single-port SRAMs that keep the
previous row.

![xtc_top after placement](runs/xtc_top_place.png)

*`xtc_top` after placement (run `xtc_top_place`): the receiver notch in grey at the northwest, the
six SRAMs over the band of top-level cells, and the six tiles along the south edge.*

**Status: not signed off.** `xtc_tile` has passed a whole `signoff` run (SIGNOFF PASS, run
`xtc_tile_signoff`). The top, `xtc_top`, is routed to GDS, but its sign-off of timing fails: the
clock groups that balance on placement parasitics move apart after extraction, and setup, hold,
slew, capacitance and fanout misses remain (run `xtc_top_route`). No whole `signoff` run has been
made on the top, so the design as a whole is open. Flat timing through the hierarchy, the
comparison of the tile's Liberty with flat timing, and the project's own scan shift and
four-state simulations are not written yet.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C), with 5% OCV and the specification's uncertainty.
Placed figures use ideal clocks and placement parasitics, so they are estimates until sign-off
extracts the routed layout.

| target | limit | measured | run |
|---|---|---|---|
| core clock, tile | 8.695 ns (115 MHz), slow corner | setup slack +0.011 ns, sign-off | `xtc_tile_signoff` |
| hold, tile | 0, fast corner | +0.025 ns, sign-off | `xtc_tile_signoff` |
| core clock, top with the tile's views | 8.695 ns | setup -0.373 ns, hold -0.116 ns, sign-off of timing on the routed top | `xtc_top_route` |
| throughput | 640 cycles a row | 640 (`FIGURE row_cycles`) | bench `test=workload` |
| latency | 16 cycles | 14 (`FIGURE latency_cycles`) | bench `test=workload` |
| tile utilization | 58% on a square outline | 56.0% of an 839.5 um core, 861.84 um die | `xtc_tile_route` |
| tile insertion delay and skew | 2.7 ns, 0.4 ns | 1.561 ns, 0.202 ns (slow, extracted) | `xtc_tile_route` |
| hierarchy insertion delay and skew | 4.6 ns, 0.8 ns | 3.437 ns, 0.997 ns (slow, routed, flow extraction) | `xtc_top_route` |
| static IR drop | 1% tile, 2% top | tile 0.098%, top 0.11% | `xtc_tile_signoff`, `xtc_top_route` |
| DRC and LVS | clean | tile clean; top not run | `xtc_tile_signoff` |
| tile cells | about 14,000 (SEGMENTS 8 to 32) | 18,481 synthesized, SEGMENTS = 8 | `trial_synthesis`, `xtc_tile_signoff` |
| top cells | about 10,000 | 4,407 synthesized, without ABC buffers | `xtc_top_place` |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks run on every landing (`scripts/ci.sh`): `signoff` lock, design and bench at both levels, mutants, the tile through global placement with its constraint and supply checks, early sign-off of both levels, and the floorplan and scan check with its failing case |
| `make xtc_tile-place`, `make xtc_top-place` | one level through placement; `make place` does both, the tile's views in between |
| `make xtc_tile-abstract` | the tile's LEF and its Liberty at the slow, typical and fast corners |
| `make xtc_tile-check`, `make xtc_top-check` | floorplan and scan targets on the placed database |

Each stage is stamped with a hash of its inputs, so a stage is redone when the content of the RTL,
constraints, settings or scripts that it reads changes. Results go to `build/BLOCK/`.

The tools needed are OpenROAD, OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit and `signoff`, the project's sign-off command. Only a `SIGNOFF PASS` from
`signoff run signoff/NAME.toml` is a sign-off; open items stand in `signoff/pending`.

## Documents

- `doc/specification.rst`: the design, its arithmetic, pipeline, memories, resets, clocks,
  floorplan and budgets.
- `doc/interface.rst`: ports and registers, with the outcome of colliding requests.
- `doc/design_review.rst`: faults found in the plan and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
