# Release 1.2: the coefficient load check as an ECO on the routed release 1.1.1 top
include = "signoff/xtc_top.limits.toml"
name = "xtc_top"
design = "designs/xtc_top_coef_crc.json"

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
synth = "build/xtc_top/results/ihp-sg13g2/xtc_top/coef_crc/1_2_yosys.v"
odb = "build/xtc_top/results/ihp-sg13g2/xtc_top/coef_crc/6_final.odb"
gds = "build/xtc_top/results/ihp-sg13g2/xtc_top/coef_crc/6_final.gds"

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

# The release 1.1.1 top as make rebuilds it, which the ECO may change only where listed
[frozen]
start = "build/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO adds the COEF_CRC flops, crc_write and core_released with the new cfg_clk branch (one split buffer and its leaves, named coef_crc_clk*), and the core reset's branch to the pixel handshake flops (a bypass mux and its buffer), and removes the old gates and hold delays that the changed configuration registers no longer read (specification, Release 1.2 ECO)"
except = [
  "u_config.coef_crc*", "u_config.crc_write*", "core_released*", "coef_crc_clk*",
  # removed cells, written by make coef-crc-except: begin
  "_3848_", "_3849_", "_3850_", "_3851_", "_3852_", "_3853_",
  "_3854_", "_3855_", "_3856_", "_3857_", "_3858_", "_3859_",
  "_3860_", "_3904_", "_3906_", "_3909_", "_3910_", "_3912_",
  "_3913_", "_3915_", "_3916_", "_3918_", "_3919_", "_3922_",
  "_3923_", "_3925_", "_3926_", "_3928_", "_3929_", "_3931_",
  "_3932_", "_3934_", "_3935_", "_3937_", "_3938_", "_3940_",
  "_3941_", "_3943_", "_3944_", "_3946_", "_3947_", "_3949_",
  "_3950_", "_3952_", "_3953_", "_3955_", "_3956_", "_3957_",
  "_3958_", "_3959_", "_3960_", "_3961_", "_3962_", "_3963_",
  "_3964_", "_3965_", "_3966_", "_3967_", "_3968_", "_3969_",
  "_3970_", "_3971_", "_3972_", "_3974_", "_3976_", "_3977_",
  "_3978_", "_3979_", "_3980_", "_3981_", "_3982_", "_3988_",
  "_3989_", "_3991_", "_3992_", "_3995_", "_3996_", "_3997_",
  "_3998_", "_3999_", "_4000_", "_4001_", "_4002_", "_4004_",
  "_4005_", "_4007_", "_4008_", "_4009_", "_4010_", "_4011_",
  "_4013_", "_4014_", "_4015_", "_4017_", "_4018_", "_4020_",
  "_4021_", "_4022_", "_4023_", "_4024_", "_4025_", "_4026_",
  "_4027_", "_4028_", "_4029_", "_4030_", "_4031_", "_4032_",
  "_4033_", "_4034_", "_4035_", "_4036_", "_4038_", "_4039_",
  "_4042_", "_4043_", "_4045_", "_4046_", "_4049_", "_4050_",
  "_4052_", "_4053_", "_4055_", "_4056_", "_4058_", "_4059_",
  "_4060_", "_4061_", "_4062_", "_4064_", "_4065_", "_4067_",
  "_4068_", "_4070_", "_4071_", "_4073_", "_4074_", "_4075_",
  "_4076_", "_4077_", "_4079_", "_4080_", "_4081_", "_4082_",
  "_4083_", "_4084_", "_4085_", "_4086_", "_4087_", "_4088_",
  "_4089_", "_4339_", "_4340_", "_4343_", "_4344_", "_4348_",
  "_4349_", "_4350_", "_4351_", "_4353_", "_4354_", "_4355_",
  "_4356_", "_4357_", "_4358_", "_4359_", "_4360_", "_4361_",
  "_4362_", "_4363_", "_4364_", "_4366_", "_4367_", "hold6214",
  "hold6217", "hold6220", "hold6225", "hold6228", "hold6231", "hold6234",
  "hold6240", "hold6243", "hold6246", "hold6249", "hold6252", "hold6253",
  "hold6256", "hold6259", "hold6263", "hold6267", "hold6270", "hold6273",
  "hold6276", "hold6279", "hold6283", "hold6293", "hold6294", "hold6297",
  "hold6301", "hold6302", "hold6305", "hold6306", "hold6309", "hold6310",
  "hold6316", "hold6319", "hold6320", "hold6324", "hold6327", "hold6328",
  "hold6341", "hold6346", "hold6347", "hold6362", "hold6393", "hold6394",
  "hold6395", "hold6396", "hold6397", "hold6418", "hold6419", "hold6420",
  "hold6423", "hold6424", "hold6425", "hold6426", "hold6509", "hold6512",
  "hold6513", "hold6514", "hold6521", "hold6529", "hold6585", "hold6589",
  "hold6598", "hold6626", "hold6743", "hold6747", "hold6993", "hold6997",
  "hold7027", "place4270", "place4271", "place4272", "place4273", "place4274",
  "place4275", "place4331", "place4332", "place4333", "place4402", "place4794",
  "place4795", "place4796", "place4797", "place4798", "place4799",
  # removed cells: end
]

# The ECO's own bounds, derived from the patch's synthesis before the ECO runs (specification,
# Release 1.2 ECO)
[[goal]]
figure = "cells_added"
max = 1107

[[goal]]
figure = "cells_removed"
max = 257

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2100
