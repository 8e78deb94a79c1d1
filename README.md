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

**Status: release 1.2.3 (commit `c95fe7e`, run `release_1_2_3`): `SIGNOFF PASS` at both levels
with `--release`; its plain tile run failed on sign-off's proof of mutant 29, and its plain top run
failed `levels` on that verdict alone.** That proof decides at random on this machine
(`runs/tile_mutants.rst`). Release 1.2.2 (commit `0a14378`) is not signed off. The last release with
`SIGNOFF PASS` in all four runs of one clean-checkout `make signoff` is 1.2.1. The layouts of run
`release_1_2_2b` also have `SIGNOFF PASS` at both levels, plain and `--release`, the top's
`--release` verdict from a repeat in the same build once the recorded figures were in place.
Release 1.2.2 times each reset's assertion through the flops' clear arcs at both levels, and the
release 1.2 ECO gives the flops of `pix_in_ready` and `pix_out_valid` a core reset branch of their
own, so that the assertion reaches those ports within their output budget
(`runs/release_1_2_2.rst`). Its second clean-checkout `make signoff` with `SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1`, run `release_1_2_2b`, ended `signoff: 38 passed, 1 failed` in 125 minutes:

- `signoff run signoff/xtc_tile.toml`: `SIGNOFF PASS xtc_tile: 28 passed`, and with `--release`:
  `SIGNOFF PASS xtc_tile: 29 passed` (sign-off's proofs of mutants 15 and 29 took 6.79 and
  7.58 s, and 6.92 and 8.80 s).
- `signoff run signoff/xtc_top_coef_crc.toml`: `SIGNOFF PASS xtc_top: 31 passed`, and with
  `--release`: `SIGNOFF FAIL xtc_top: 31 passed; failed: record`, because the committed
  `runs/signoff.csv` still held release 1.2.1's exception figures when the release run read it.
- The hand-off came from the PASS verdicts, and `check-handoff`, its cases, `compare-handoff-sdc`
  (12 runs at 0.000 ps) and its cases passed.
- With `runs/signoff.csv` as recorded by that run (the file that release 1.2.3 commits), the top's
  `--release` run was repeated alone in the same build: `SIGNOFF PASS xtc_top: 32 passed`.

The first run of the same commit, `release_1_2_2`, failed the tile's plain run because sign-off's
proof of mutant 29 ended undecided on its CPU limit, as it does at random on this machine
(`runs/tile_mutants.rst`), and was stopped after the top's plain run, which failed `levels` alone.
Release 1.2.3 is release 1.2.2 with `runs/signoff.csv` from `release_1_2_2b` and one test case
widened. Its layouts are built by the same scripts from the same sources. In its clean-checkout run,
`release_1_2_3`, the tile's plain run failed `mutants` (mutant 29's proof undecided, mutant 15's
8.46 s) and its `--release` run passed (7.90 and 10.01 s). The top's plain run failed `levels`
alone (30 passed), and its `--release` run ended `SIGNOFF PASS xtc_top: 32 passed`
(`runs/release_1_2_2.rst`).

The constraints time the assertion in `func` through `constraints/xtc_tile_clear_arcs.sdc` and
`constraints/xtc_top_clear_arcs.sdc`, which sign-off, flat timing and the hand-off read after each
level's `func` SDC. The flow builds the layouts with the `func` SDC alone, so it repairs nothing on
these paths, and sign-off judges them. Inside each reset's own domain, into the row memories, into
`pix_out_data`, `pix_out_sof` and `pix_out_eol`, and into the scan outputs the paths are false
paths, each with its reason in the file. Flat timing's `flat-reset-assertion` check and
`make sram-scramble` stand behind the first two. Nothing is open in `signoff/pending`.

Release 1.2 adds COEF_CRC at 0x010, a CRC-32 of every coefficient word that the macro accepted,
so that software can check a coefficient load without reading it back (interface description,
"Coefficient image check"), and raises ID's revision to 0x02. It is a functional ECO on the
routed release 1.1.1 top: the RTL, testbench and scripts of release 1.1.1 stay as they are, and
`make xtc_top-eco` rebuilds its database; the RTL and testbench changes are the patch
`eco/coef_crc.patch`, which `make coef-crc-source` applies to a copy; `make coef-crc` runs the ECO
script `flow/xtc_top/coef_crc.tcl` on that database; and `signoff/xtc_top_coef_crc.toml` signs off
the result with the same locked limits, a [frozen] table against release 1.1.1's top and the ECO's
own bounds (specification, Release 1.2 ECO). The hand-off's top is the ECO's. The tile does not
change. To rebuild the frozen release 1.1.1 design and its sign-off alone, use its commit
`7b0d42f`.

| release | commit | run | what it holds |
|---|---|---|---|
| 1.0 | `5fc524b` | `release_1_0` (`runs/release_1_0.rst`) | both levels signed off, top 5212.32 x 1803.06 um (9.398 mm2) |
| 1.0.1 | `e1d3a5a` | `release_1_0_1` (`runs/release_1_0_1.rst`) | release 1.0's layouts with the hand-off views of `runs/handoff_views.rst` |
| 1.1 | `0326b79` | `release_1_1` (`runs/release_1_1.rst`) | the top on a 5212.32 x 1508.22 um outline (7.861 mm2) |
| 1.1.1 | `7b0d42f` | `release_1_1_1` (`runs/release_1_1_1.rst`) | the pixel pins beside the band on Metal3 and Metal5 |
| 1.2 | `ca9e205` | `release_1_2` (`runs/release_1_2.rst`) | COEF_CRC as a functional ECO on release 1.1.1's routed top, which the hand-off takes; not signed off (mutant 29's proof) |
| 1.2.1 | `4949f8f` | `release_1_2_1b`, after `release_1_2_1` failed (`runs/release_1_2_1.rst`) | release 1.2's design signed off at both levels, with its hand-off from the ECO's top |
| 1.2.2 | `0a14378` | `release_1_2_2`, `release_1_2_2b` (`runs/release_1_2_2.rst`) | each reset's assertion timed through the clear arcs at both levels, and the ECO's reset branch to the pixel handshake flops; not signed off (the top's `--release` run failed `record`) |
| 1.2.3 | `c95fe7e` | `release_1_2_3` (`runs/release_1_2_2.rst`) | release 1.2.2 with its recorded figures; `SIGNOFF PASS` at both levels with `--release`, the plain tile run failed on mutant 29's proof |

To rebuild a release, check out its commit into a fresh folder and run `make signoff` there with an
empty build folder. Release 1.0's outline and layouts come only from its own commit, `5fc524b`.

The RTL is frozen at commit `5150d85` (specification, RTL freeze).

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for
hold, with 5% OCV and the specification's uncertainty, on extracted layouts. Figures come from run
`release_1_2_2b`, the second clean-checkout `make signoff` of commit `0a14378`
(`runs/release_1_2_2.rst`), unless the run column names another. The top's figures are the ECO's.
The ECO's routing differs between clean builds of the same commit, so a rebuild gives top figures
within a spread (nets rerouted 1,686 and 1,688 in the two runs of `0a14378`).

| target | limit | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | `release_1_2_3`: `SIGNOFF PASS` at both levels with `--release`; the plain tile run failed `mutants` on mutant 29's proof and the plain top run `levels` on that verdict. `release_1_2_2b` (`0a14378`): `SIGNOFF PASS` at both levels plain and on the tile's `--release`, its top's `--release` failed `record` alone (`SIGNOFF PASS xtc_top: 32 passed` when repeated with the recorded figures) | `release_1_2_3`, `release_1_2_2b` |
| top outline | at most 7.9 mm2 | 7,861,325 um2, 5212.32 x 1508.22 um, unchanged by the ECO (release 1.0: 9,398,126 um2, 5212.32 x 1803.06 um) | `release_1_2_2b` |
| top power on the workload | at most 104.3 mW | 103.785 mW (clock 10.926 mW); release 1.1.1 103.698 mW | `release_1_2_2b` |
| pixel pins | beside the band (840.30 to 990.36 um) on both side edges | 193 a side from 854.60 to 975.76 um, Metal3 and Metal5 in turn at 1.26 um a layer | `release_1_2_2b` (`xtc_top-check_final`) |
| core clock, tile | 8.695 ns (115 MHz) | setup +0.147 ns, hold +0.029 ns | `release_1_2_2b` |
| core clock, top with the tile views | 8.695 ns | setup +0.405 ns, hold +0.030 ns (release 1.2.1: +0.401 ns, +0.018 ns) | `release_1_2_2b` |
| core clock, flat through the hierarchy | 8.695 ns | setup +0.534 ns, hold +0.022 ns, every corner and mode met (release 1.2.1: +0.530 ns, +0.018 ns) | `release_1_2_2b` (`flat-timing`) |
| reset assertion through the clear arcs | met in `func` at every corner | core reset into `cfg_clk` setup +0.619 ns (slow), hold +0.904 ns (fast); configuration reset into `clk` +2.738 ns, +0.720 ns; `pix_out_valid` +0.888 ns, `pix_in_ready` hold +0.858 ns; every flop cleared 1.933 ns before the next `clk` edge at least (slow) | `release_1_2_2b` (`flat-timing`) |
| tile views against flat timing | within 150 ps at every tile pin, each corner | met at every corner in `func` and `shift`: largest 0.127 ns (slow), 0.086 ns (typical), 0.067 ns (fast) | `release_1_2_2b` (`flat-compare`) |
| throughput | 640 cycles a row | 640 (`FIGURE row_cycles`) | bench `test=workload` |
| latency | 16 cycles | 14, while every row arrives at one beat per cycle (`FIGURE latency_cycles`) | bench `test=workload` |
| tile utilization | 58% on a square outline | 57.98% of an 808.80 x 805.14 um core, 828.96 um die | `release_1_2_1b` (`xtc_tile-check_final`) |
| tile outline | at most 720,000 um2 | 687,175 um2 | `release_1_2_1b` |
| tile insertion delay and skew | 2.7 ns, 0.4 ns | 1.585 ns, 0.314 ns (slow); 0.698 ns, 0.142 ns (fast) | `release_1_2_1b` (`xtc_tile-clock`) |
| top to the tile pins | 1.9 ns, 0.2 ns apart | 1.325 ns, 0.092 ns apart (slow) | `release_1_2_2b` (`xtc_top-clock`) |
| hierarchy insertion delay and skew | 4.6 ns, 0.8 ns | 3.202 ns, 0.698 ns (slow); 1.620 ns, 0.540 ns (fast) | `release_1_2_2b` (`xtc_top-clock`) |
| SRAM clock pins | 0 to 0.5 ns before the top registers' mean | 0.079 to 0.323 ns (slow), 0.040 to 0.197 ns (fast) | `release_1_2_2b` (`xtc_top-clock`) |
| top floorplan | the top's cells within 25% of the core less the macros and the notch; the notch a fifth of the width and a third of the height | 12.25% of 2,182,138 um2; notch 1042.56 x 502.74 um | `release_1_2_1b` (`xtc_top-check_final`) |
| static IR drop | 1% tile, 2% top | tile 0.075% (`VDD`), 0.115% (`VSS`); top fed at the strap ends 1.271% (`VDD`), 1.282% (`VSS`) | `release_1_2_1b` |
| DRC and LVS | clean, no waiver | clean at both levels, the kit's extra rules included; LVS clean | `release_1_2_1b` |
| tile channels | 20 um at most | 19.68 um | `release_1_2_1b` (`xtc_top-check_final`) |
| scan | every flop on a chain, every chain shifts | 21,836 flops on 9 chains (chain 8 108, core chains 274 to 275 top flops), all flushed in two and four states | `release_1_2_1b` (`scan-flush`) |
| reset | no control output unknown after reset | 12 outputs known in 124 samples, synthesized and final netlists | `release_1_2_1b` (`reset-sim`) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for 50 um | no line wider than 5 um (straps 4 um) | `release_1_2_1b` (`check-topmetal2`) |
| antennas | the kit's limit, tile pins included | sign-off passes at both levels; the hand-off LEFs of both levels give every signal pin its gate or diffusion areas | `release_1_2_1b` (`check-handoff`) |
| tile power (workload, typical) | not specified | 11.05 mW (clock 3.47 mW) | `release_1_2_1b` |
| tile cells | about 14,000 (SEGMENTS 8 to 32) | 18,481 synthesized, SEGMENTS = 8 | `trial_synthesis`, `release_1_2_1b` |
| hand-off | LEF, Liberty, GDS, pin order, netlist, SPEF, SDC | 34 files of both levels from the PASS verdicts, the top's from the ECO; the top's LEF leaves the notch free (`OVERLAP` L) and gives every signal pin its antenna figures, hand-off SDC equal to the project's at every port (largest 0.000 ps) | `release_1_2_1b` (`check-handoff`, `compare-handoff-sdc`) |
| top cells | about 10,000 | 5,301 synthesized from the patched RTL, without ABC buffers (release 1.1.1: 4,609) | `release_1_2_1b` |
| ECO cells added, removed, moved | at most 1,107, 257 and 0 (specification, Release 1.2 ECO) | 1,017 added, 257 removed, 0 resized, 0 moved | `release_1_2_2b` (sign-off `frozen`, `goals`) |
| ECO nets rerouted | at most 2,100 | 1,688 (1,686 in `release_1_2_2`) | `release_1_2_2b` (sign-off `goals`) |
| ECO against release 1.1.1's top | ports, pins, pin order, outline, placement and clock tree unchanged but the listed cells | 0 changes beyond the exceptions, every exception matched by a change | `release_1_2_1b` (sign-off `frozen`) |
| `cfg_clk` window | within 0.2 ns of the tile registers' mean | 108 registers, -0.027 ns (slow), +0.090 ns (fast); the ECO's five leaves included | `release_1_2_2b` (`xtc_top-clock`) |
| COEF_CRC | the interface description | 12 bench runs pass on the patched RTL, 7 of the tests new; gate simulation of the final netlist passes | `release_1_2_1b` (sign-off `bench`, `gatesim`) |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks run on every landing (`scripts/ci.sh`): `signoff` lock, design, bench and coverage at both levels and on the ECO's patched copy, the mutants of the top and of the patched copy (the tile's are judged in `make signoff` only, since sign-off's proof of the tile's mutant 29 ends undecided at random on its CPU limit; `prove-mutant29` stands in), the tile through global placement with its constraint and supply checks, early sign-off of both levels and of the patched synthesis, the tile views from the placed tile, the floorplan and scan check of the placed tile and of the top placed on the tile's placed views with their failing cases, the four-state reset simulation of the synthesized netlists, the proof of the tile's mutant 29, mutant 3 at the top with its failing case, the SRAM scramble run with its failing case, and the failing cases of the own checks that need no layout |
| `make signoff` | the tile, the release 1.1.1 top and the release 1.2 ECO from their sources to GDS, `signoff run` on `signoff/xtc_tile.toml` and on the ECO's `signoff/xtc_top_coef_crc.toml`, every own check on the ECO's top with its failing cases and the hand-off from the ECO (`scripts/signoff.sh`, about 150 minutes on 8 cores, most of it the top's DRC); `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv`, `SIGNOFF_RELEASE=1` adds `signoff run --release` at both levels, whose `record` check compares with `runs/signoff.csv` as committed, so a release commit carries the figures of its layouts. Both tile runs wait for a machine whose one-minute load is under 1 (`SIGNOFF_QUIET_LOAD`), run alone with `SIGNOFF_TILE_JOBS` threads (8) and print the times of sign-off's proofs of mutants 15 and 29. `SIGNOFF_HANDOFF_ACCEPT_FAIL="xtc_tile:mutants xtc_top:levels"` lets the hand-off come from verdicts that failed on exactly those checks, marked as not signed off |
| `make xtc_tile-final`, `make xtc_top-eco` | one level to GDS; the top's last stage is the timing ECO on its routed database (`flow/xtc_top/eco.tcl`), which gives release 1.1.1's top |
| `make coef-crc` | the release 1.2 ECO on that top: `coef-crc-source` applies `eco/coef_crc.patch` to a copy in `build/coef_crc/src`, `coef-crc-synth` synthesizes it, `coef-crc-plan` writes the plan (`scripts/eco_patch_plan.py`), and `flow/xtc_top/coef_crc.tcl` edits, places, repairs and routes (results in the `coef_crc` flow variant); `make coef-crc-except` rewrites the [frozen] list of removed cells from the plan |
| `make xtc_tile-abstract` | the tile's extraction, its characterized Liberty views at the slow, typical and fast corners (and their copies for the top's flow in `views/flow`) and its LEF with antenna figures |
| `make xtc_tile-clock CLOCK_SOURCE=6_final`, `make xtc_top-clock CLOCK_SOURCE=6_final CLOCK_VARIANT=coef_crc` | clock insertion and skew, and at the top the groups through the hierarchy (without `CLOCK_VARIANT`, on release 1.1.1's top) |
| `make xtc_tile-check_final`, `make xtc_top-check_final FINAL_VARIANT=coef_crc` | floorplan, utilization, notch, channel, pin, layer and scan targets on the final layouts (`xtc_top-check` on the placed top) |
| `make congestion-map`, `make sram-paths`, `make route-probe`, `make area-picture` | the top's global-route congestion map by region (column, channel, side strips, band and its ends) with its picture, the slack of every SRAM's address, write and read paths, the router's first passes with each pass's violations, and a picture of one area of a database |
| `make handoff` | the hand-off views of both levels into `build/handoff/`, from the signed-off databases only, with `make check-handoff` (doc/integration.rst); `make compare-handoff-sdc` times both levels with the hand-off SDC and the project's; `HANDOFF_TOP_CONFIG=signoff/xtc_top_coef_crc.toml` and `HANDOFF_TOP_ODB` take the ECO's top, as `make signoff` does; `HANDOFF_ACCEPT_FAIL` (`BLOCK:CHECK[,CHECK]`) builds from a FAIL verdict whose failed checks are exactly those, and the MANIFEST then marks that level NOT SIGNED OFF |
| `make supply-sources`, `make check-supply-sources` | the top's TopMetal2 strap ends that the chip reaches, and the check that the top's configuration (`SUPPLY_CONFIG`) feeds exactly those |
| `make prove-mutant29` | the formal proof that the tile's mutant 29 changes no output from reset (SBY, smtbmc on Z3) |
| `make mutant3-top`, `make test-mutant3-top` | the released top beside a copy with the tile's mutant 3, a core reset with a row's first beat in `code_s0` and in `code_s1`, reloaded tables and two rows, every top output compared; the case must fail on mutant 32 (`runs/tile_mutants.rst`) |
| `make sram-scramble`, `make test-sram-scramble` | two copies of the top in Verilator, every word and output register of copy B's row memories overwritten at three edges of a core reset inside a row, then reloaded tables and eight rows with every top output compared; the case scrambles between two rows with history valid and must see them differ |
| `scripts/proof_times.sh OUT LABEL RUNS JOBS...` | sign-off's tile mutants check alone, RUNS times at each thread count, with the times of its proofs of mutants 15 and 29 (`runs/tile_mutants.rst`) |
| `make flat-timing` | flat timing of every mode and corner, with the worst path through the flops' clear arcs for each pair of clocks and the `flat-reset-assertion` check that each reset clears every flop of its domain before the next edge (`test-flat-assertion` is its failing case) |
| `make scan-flush`, `make reset-sim`, `make flat-compare`, `make check-topmetal2`, `make lef-antenna`, `make count-diodes` | the own checks; each `test-*` target of the same name (and `test-flat-assertion`, `test-supply-sources`, `test-prove-mutant29`, `test-compare-handoff-sdc`, `test-check-handoff`, `test-handoff`) feeds its check a damaged input on which it must fail |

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
