include = "signoff/xtc_tile.limits.toml"
design = "designs/xtc_tile.json"

# Doubled tool time-outs, as in release 1.0. They do not move the CPU-time limit of the mutants'
# equivalence proofs, which mutant 29 can exceed on a loaded machine, so the tile's mutants run
# alone in CI and in make signoff.
patience = 2

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"

[files]
synth = "build/xtc_tile/results/ihp-sg13g2/xtc_tile/base/1_2_yosys.v"
odb = "build/xtc_tile/results/ihp-sg13g2/xtc_tile/base/6_final.odb"
gds = "build/xtc_tile/results/ihp-sg13g2/xtc_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_tile.func.sdc", "constraints/xtc_tile_clear_arcs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the tile's scan chains after global placement, in place of the RTL's tied outputs"

# Port budgets of the tile, from the mean clock arrival at its registers
[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "comp_code*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "west_lat_in*"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "east_lat_out*"
modes = ["func"]
output_ns = [0.0, 6.034]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "east_lat_in*"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "west_lat_out*"
modes = ["func"]
output_ns = [0.0, 4.334]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "west_lat_lead*"
modes = ["func"]
output_ns = [0.0, 7.434]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "coef_in*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "coef_out*"
modes = ["func"]
output_ns = [0.0, 5.634]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.634]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "adv"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "coef_shift"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile keeps the plan's scan_mode pin so that every tile and the top share one test interface; the tile has no reset synchronizer or test mux for it to bypass"

