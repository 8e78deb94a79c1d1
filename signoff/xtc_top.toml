include = "signoff/xtc_top.limits.toml"
design = "designs/xtc_top.json"

# The DRC of a 10 mm2 top with the kit's extra rules runs for over an hour
patience = 3

# cfg_clk is clk divided by 2 outside the macro and rises with a rising clk edge, so the
# constraints time every path between the two domains
related_clocks = [["cfg_clk", "clk"]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"

[files]
synth = "build/xtc_top/results/ihp-sg13g2/xtc_top/base/1_2_yosys.v"
odb = "build/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.odb"
gds = "build/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top.shift.sdc"]

[[macro]]
name = "xtc_tile"
lef = "build/xtc_tile/views/xtc_tile.lef"
gds = "build/xtc_tile/results/ihp-sg13g2/xtc_tile/base/6_final.gds"
lib = { slow = "build/xtc_tile/views/xtc_tile_slow.lib", typical = "build/xtc_tile/views/xtc_tile_typ.lib", fast = "build/xtc_tile/views/xtc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after global placement"

[[timing.macro_pin]]
name = ["g_tile*.u_row_sram.u_sram/A_DOUT*"]
reason = "the kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which is 64 fF written in farads; the SDC holds these pins to 64 fF"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_first"]
modes = ["func"]
reason = "rst_n is asynchronous; xtc_reset_sync asserts and releases the core reset through two flops"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_first"]
modes = ["func"]
reason = "cfg_rst_n is asynchronous; xtc_reset_sync asserts and releases the configuration reset through two flops"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each AXI response is always 0"

# The outline joins the targets at RTL freeze: 5410.56 x 1855.98 um with the receiver notch
# (specification, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 10041891.2
