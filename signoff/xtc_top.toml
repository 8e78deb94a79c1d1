include = "signoff/xtc_top.limits.toml"
design = "designs/xtc_top.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"

[files]
synth = "build/xtc_top/results/ihp-sg13g2/xtc_top/base/1_2_yosys.v"
odb = "build/xtc_top/results/ihp-sg13g2/xtc_top/base/6_final.odb"
gds = "build/xtc_top/results/ihp-sg13g2/xtc_top/base/6_final.gds"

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
