# Pollux-XTC

Pollux-XTC is the data-line crosstalk compensator of a 4K OLED timing controller. It takes the
panel's pixel stream six pixels (180 bits) a beat, predicts for every subpixel the error that its
own data line and its two neighbors couple into it, and pre-distorts the 10-bit code, bit-exact
against the reference model. It is a hard macro in IHP SG13G2 at 115 MHz: a top level, `xtc_top`,
with six copies of one hardened tile, `xtc_tile`, and six 512x64 single-port SRAMs that keep the
previous row.

![xtc_top routed](runs/outline_route.png)

*`xtc_top` routed and through its ECO (run `release_1_1`), Metal2 to Metal5: the six tiles along
the south edge as empty boxes, the band of top-level cells above them, SRAMs 1 to 5 in a row on the
band with SRAM 0 above SRAM 1, the column beside the notch, and the receiver notch at the
northwest.*

**Status: release 1.1.1 (run `release_1_1_1`, commit `7b0d42f`): both levels SIGNOFF PASS in
the plain runs; the release runs of the same `make signoff` did not pass.** One `make signoff`
from a clean checkout rebuilt both levels to GDS, ran `signoff` on both, every own check and the
hand-off, and ended `signoff: 32 passed, 3 failed` (`runs/release_1_1_1.rst`):

- `signoff run signoff/xtc_tile.toml`: `SIGNOFF PASS xtc_tile: 28 passed`.
- `signoff run signoff/xtc_top.toml`: `SIGNOFF PASS xtc_top: 30 passed`, DRC with the kit's extra
  rules and LVS included.
- `signoff run signoff/xtc_tile.toml --release`: `SIGNOFF FAIL xtc_tile: 28 passed; failed:
  mutants`. Sign-off's equivalence proof of the tile's mutant 29 stopped on its 20 s CPU limit
  (83.3% caught against 85%), while the plain run of the same draw proved it in 11.2 s. The
  project's own proof, `make prove-mutant29`, proves the mutant equivalent from reset in the same
  tree. The run was not repeated to get a pass.
- `signoff run signoff/xtc_top.toml --release`: `SIGNOFF FAIL xtc_top: 29 passed; failed: levels,
  record`. `levels` reads the tile's release verdict above. `record` compared the new top with
  the figures that the release commit still carried from release 1.1 (wire length 7.4% lower);
  the plain runs' figures are now in `runs/signoff.csv`.
- The hand-off SDC check's own failing cases failed one of seven: the check failed the damaged
  copy, but the case expected a slack difference of exactly 2.000 ps and the new layout gives
  2.001 ps. The cases now allow 10 fs, and passed 7 of 7 on the release's views.

Flat timing meets every corner and mode, and the tile's Liberty views match it within 150 ps at
every tile pin in both modes (largest 0.125 ns). Nothing is open in `signoff/pending`.

Release 1.1.1 keeps release 1.1's RTL, testbench, tile, outline and macros, and moves the 193
pixel and scan pins of each side edge beside the band, on Metal3 and Metal5 in turn at 1.26 um a
layer (specification, Floorplan; design review DR21). Each pin's wire now runs straight into the
band: the top's detailed route took 6.9 minutes against 52.7, with no violation at the pins
after any pass, and the top's wire fell by 7.4%. The top's ECO also moves an SRAM clock pin that
the routed tree put outside its window onto another tree net. Release 1.1 put the top on a
7.861 mm2 outline, 16.4% less than release 1.0's 9.398 mm2 (`runs/outline_1_1.rst`).

| release | commit | run | what it holds |
|---|---|---|---|
| 1.0 | `5fc524b` | `release_1_0` (`runs/release_1_0.rst`) | both levels signed off, top 5212.32 x 1803.06 um (9.398 mm2) |
| 1.0.1 | `e1d3a5a` | `release_1_0_1` (`runs/release_1_0_1.rst`) | release 1.0's layouts with the hand-off views of `runs/handoff_views.rst` |
| 1.1 | `0326b79` | `release_1_1` (`runs/release_1_1.rst`) | the top on a 5212.32 x 1508.22 um outline (7.861 mm2) |
| 1.1.1 | `7b0d42f` | `release_1_1_1` (`runs/release_1_1_1.rst`) | the pixel pins beside the band on Metal3 and Metal5 |

To rebuild a release, check out its commit into a fresh folder and run `make signoff` there with an
empty build folder. Release 1.0's outline and layouts come only from its own commit, `5fc524b`.

The RTL is frozen at commit `5150d85` (specification, RTL freeze).

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for
hold, with 5% OCV and the specification's uncertainty, on extracted layouts. Figures come from run
`release_1_1_1`, the clean-checkout `make signoff` of commit `7b0d42f` (`runs/release_1_1_1.rst`),
unless the run column names another.

| target | limit | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | plain runs: PASS at both levels; release runs: tile FAIL on mutants (mutant 29's proof on its CPU limit; `prove-mutant29` proves it), top FAIL on `levels` and `record` | `release_1_1_1` |
| top outline | at most 7.9 mm2 | 7,861,325 um2, 5212.32 x 1508.22 um (release 1.0: 9,398,126 um2, 5212.32 x 1803.06 um) | `release_1_1_1` |
| top power on the workload | at most 104.3 mW | 103.698 mW (clock 10.853 mW); release 1.1 104.128 mW | `release_1_1_1` |
| pixel pins | beside the band (840.30 to 990.36 um) on both side edges | 193 a side from 854.60 to 975.76 um, Metal3 and Metal5 in turn at 1.26 um a layer | `release_1_1_1` (`xtc_top-check_final`) |
| core clock, tile | 8.695 ns (115 MHz) | setup +0.147 ns, hold +0.029 ns | `release_1_1_1` |
| core clock, top with the tile views | 8.695 ns | setup +0.402 ns, hold +0.036 ns | `release_1_1_1` |
| core clock, flat through the hierarchy | 8.695 ns | setup +0.531 ns, hold +0.021 ns, every corner and mode met | `release_1_1_1` (`flat-timing`) |
| tile views against flat timing | within 150 ps at every tile pin, each corner | met at every corner in `func` and `shift`: largest 0.125 ns (slow), 0.085 ns (typical), 0.066 ns (fast) | `release_1_1_1` (`flat-compare`) |
| throughput | 640 cycles a row | 640 (`FIGURE row_cycles`) | bench `test=workload` |
| latency | 16 cycles | 14 (`FIGURE latency_cycles`) | bench `test=workload` |
| tile utilization | 58% on a square outline | 57.98% of an 808.80 x 805.14 um core, 828.96 um die | `release_1_1_1` (`xtc_tile-check_final`) |
| tile outline | at most 720,000 um2 | 687,175 um2 | `release_1_1_1` |
| tile insertion delay and skew | 2.7 ns, 0.4 ns | 1.585 ns, 0.314 ns (slow); 0.698 ns, 0.142 ns (fast) | `release_1_1_1` (`xtc_tile-clock`) |
| top to the tile pins | 1.9 ns, 0.2 ns apart | 1.328 ns, 0.092 ns apart (slow) | `release_1_1_1` (`xtc_top-clock`) |
| hierarchy insertion delay and skew | 4.6 ns, 0.8 ns | 3.205 ns, 0.699 ns (slow); 1.619 ns, 0.544 ns (fast) | `release_1_1_1` (`xtc_top-clock`) |
| SRAM clock pins | 0 to 0.5 ns before the top registers' mean | 0.078 to 0.324 ns (slow), 0.040 to 0.199 ns (fast) | `release_1_1_1` (`xtc_top-clock`) |
| top floorplan | the top's cells within 25% of the core less the macros and the notch; the notch a fifth of the width and a third of the height | 11.80% of 2,182,138 um2; notch 1042.56 x 502.74 um | `release_1_1_1` (`xtc_top-check_final`) |
| static IR drop | 1% tile, 2% top | tile 0.075% (`VDD`), 0.115% (`VSS`); top fed at the strap ends 1.269% (`VDD`), 1.281% (`VSS`) | `release_1_1_1` |
| DRC and LVS | clean, no waiver | clean at both levels, the kit's extra rules included; LVS clean | `release_1_1_1` |
| tile channels | 20 um at most | 19.68 um | `release_1_1_1` (`xtc_top-check_final`) |
| scan | every flop on a chain, every chain shifts | 21,802 flops on 9 chains, all flushed in two and four states | `release_1_1_1` (`scan-flush`) |
| reset | no control output unknown after reset | 12 outputs known in 124 samples, synthesized and final netlists | `release_1_1_1` (`reset-sim`) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | no line wider than 5 um (straps 4 um) | `release_1_1_1` (`check-topmetal2`) |
| antennas | the kit's limit, tile pins included | sign-off passes at both levels; both levels' LEFs give every signal pin its gate or diffusion areas | `release_1_1_1` |
| tile power (workload, typical) | not specified | 11.05 mW (clock 3.47 mW) | `release_1_1_1` |
| tile cells | about 14,000 (SEGMENTS 8 to 32) | 18,481 synthesized, SEGMENTS = 8 | `trial_synthesis`, `release_1_1_1` |
| hand-off | LEF, Liberty, GDS, pin order, netlist, SPEF, SDC | the top's LEF leaves the notch free (`OVERLAP` L) and gives the Metal5 pins their antenna figures; hand-off SDC equal to the project's at every port (largest 0.000 ps) | `release_1_1_1` (`check-handoff`, `compare-handoff-sdc`) |
| top cells | about 10,000 | 4,609 synthesized, without ABC buffers | `release_1_1_1` |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks run on every landing (`scripts/ci.sh`): `signoff` lock, design, bench and coverage at both levels, the top's mutants (the tile's are judged in `make signoff` only, since sign-off's proof of the tile's mutant 29 ends undecided at random on its CPU limit; `prove-mutant29` stands in), the tile through global placement with its constraint and supply checks, early sign-off of both levels, the tile views from the placed tile, the floorplan and scan check of the placed tile and of the top placed on the tile's placed views with their failing cases, the four-state reset simulation of the synthesized netlists, the proof of the tile's mutant 29, and the failing cases of the own checks that need no layout |
| `make signoff` | every level from its sources to GDS, `signoff run` on `signoff/xtc_tile.toml` and `signoff/xtc_top.toml`, every own check with its failing cases and the hand-off (`scripts/signoff.sh`, about 150 minutes on 8 cores, most of it the top's DRC); `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv`, `SIGNOFF_RELEASE=1` adds `signoff run --release` at both levels, whose `record` check compares with `runs/signoff.csv` as committed, so a release commit carries the figures of its layouts |
| `make xtc_tile-final`, `make xtc_top-eco` | one level to GDS; the top's last stage is the ECO on its routed database (`flow/xtc_top/eco.tcl`) |
| `make xtc_tile-abstract` | the tile's extraction, its characterized Liberty views at the slow, typical and fast corners (and their copies for the top's flow in `views/flow`) and its LEF with antenna figures |
| `make xtc_tile-clock CLOCK_SOURCE=6_final`, `make xtc_top-clock CLOCK_SOURCE=6_final` | clock insertion and skew, and at the top the groups through the hierarchy |
| `make xtc_tile-check_final`, `make xtc_top-check_final` | floorplan, utilization, notch, channel, pin, layer and scan targets on the final layouts (`xtc_top-check` on the placed top) |
| `make congestion-map`, `make sram-paths`, `make route-probe`, `make area-picture` | the top's global-route congestion map by region (column, channel, side strips, band and its ends) with its picture, the slack of every SRAM's address, write and read paths, the router's first passes with each pass's violations, and a picture of one area of a database |
| `make handoff` | the hand-off views of both levels into `build/handoff/`, from the signed-off databases only, with `make check-handoff` (doc/integration.rst); `make compare-handoff-sdc` times both levels with the hand-off SDC and the project's |
| `make supply-sources`, `make check-supply-sources` | the top's TopMetal2 strap ends that the chip reaches, and the check that `signoff/xtc_top.toml` feeds exactly those |
| `make prove-mutant29` | the formal proof that the tile's mutant 29 changes no output from reset (SBY, smtbmc on Z3) |
| `make scan-flush`, `make reset-sim`, `make flat-timing`, `make flat-compare`, `make check-topmetal2`, `make lef-antenna`, `make count-diodes` | the own checks; each `test-*` target of the same name (and `test-supply-sources`, `test-prove-mutant29`, `test-compare-handoff-sdc`, `test-check-handoff`, `test-handoff`) feeds its check a damaged input on which it must fail |

Each stage is stamped with a hash of its inputs, so a stage is redone when the content of the RTL,
constraints, settings or scripts that it reads changes. Results go to `build/BLOCK/`. A clean
rebuild with the same thread count gives the same netlists.

The tools needed are OpenROAD, OpenROAD-flow-scripts, Yosys, SBY with Z3, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit and `signoff`, the project's sign-off command. Only a `SIGNOFF PASS` from
`signoff run signoff/NAME.toml` is a sign-off; open items stand in `signoff/pending`.

## Documents

- `doc/specification.rst`: the design, its arithmetic, pipeline, memories, resets, clocks,
  floorplan and budgets.
- `doc/interface.rst`: ports and registers, with the outcome of colliding requests.
- `doc/integration.rst`: placing, powering, clocking, resetting and testing the macro, and the
  hand-off views.
- `doc/design_review.rst`: faults found in the plan and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
