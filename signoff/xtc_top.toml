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

# Feed points at the TopMetal2 strap ends that the chip reaches, written by
# scripts/supply_sources.tcl (make supply-sources) from the final top database
sources.VDD = [
  ["TopMetal2", 12.08, 41.34],
  ["TopMetal2", 12.08, 121.34],
  ["TopMetal2", 12.08, 201.34],
  ["TopMetal2", 12.08, 281.34],
  ["TopMetal2", 12.08, 361.34],
  ["TopMetal2", 12.08, 441.34],
  ["TopMetal2", 12.08, 521.34],
  ["TopMetal2", 12.08, 601.34],
  ["TopMetal2", 12.08, 681.34],
  ["TopMetal2", 12.08, 761.34],
  ["TopMetal2", 12.08, 841.34],
  ["TopMetal2", 12.08, 921.34],
  ["TopMetal2", 12.08, 1001.34],
  ["TopMetal2", 5200.24, 1081.34],
  ["TopMetal2", 5200.24, 1161.34],
  ["TopMetal2", 5200.24, 1241.34],
  ["TopMetal2", 5200.24, 1321.34],
  ["TopMetal2", 5200.24, 1401.34],
  ["TopMetal2", 5200.24, 1481.34],
]
sources.VSS = [
  ["TopMetal2", 12.08, 31.34],
  ["TopMetal2", 12.08, 111.34],
  ["TopMetal2", 12.08, 191.34],
  ["TopMetal2", 12.08, 271.34],
  ["TopMetal2", 12.08, 351.34],
  ["TopMetal2", 12.08, 431.34],
  ["TopMetal2", 12.08, 511.34],
  ["TopMetal2", 12.08, 591.34],
  ["TopMetal2", 12.08, 671.34],
  ["TopMetal2", 12.08, 751.34],
  ["TopMetal2", 12.08, 831.34],
  ["TopMetal2", 12.08, 911.34],
  ["TopMetal2", 12.08, 991.34],
  ["TopMetal2", 5200.24, 1071.34],
  ["TopMetal2", 5200.24, 1151.34],
  ["TopMetal2", 5200.24, 1231.34],
  ["TopMetal2", 5200.24, 1311.34],
  ["TopMetal2", 5200.24, 1391.34],
  ["TopMetal2", 5200.24, 1471.34],
]

[files]
synth = "build/xtc_top/results/ihp-sg13g2/xtc_top/base/1_2_yosys.v"
odb = "build/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.odb"
gds = "build/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_top.func.sdc", "constraints/xtc_top_clear_arcs.sdc"]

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

# Release 1.1 takes the top to an outline of at most 7.9 mm2 with the SRAMs in two rows beside the
# notch (specification, Floorplan; design review DR16)
[[goal]]
figure = "die_area_um2"
max = 7900000

# Top power on the workload at most 1 mW over release 1.0's 103.3 mW, since SRAM 0's wires grow
# (design review DR18)
[[goal]]
figure = "power_mw"
max = 104.3
