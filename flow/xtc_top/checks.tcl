# Top floorplan and scan targets

# Outline and fill
# The top is a rectangle with the receiver's notch blocked, so it is not square. The tiles and
# SRAMs take about 65% of the core, so the top's own cells are judged over the core less the
# macros and the notch (specification, Floorplan): a bound of 25% holds them to twice their
# first placement, beyond which the band needs rework.
dict set rules square 0
dict set rules core_margin_um 10.0
dict set rules utilization_basis free
dict set rules utilization_max_pct 25.0

# The receiver's notch, from the same plan that placed the macros, a fifth of the die's width
# and a third of its height within one site or one row
source [file join [file dirname [info script]] geometry.tcl]
dict set rules keepouts [dict create notch [dict get [xtc_plan] notch]]
dict set rules notch [dict create region notch width_fraction 0.2 height_fraction [expr {1.0 / 3.0}] \
  site_um $::xtc_site_width row_um $::xtc_row_height]

# Layers
dict set rules max_routing_layer Metal5
dict set rules supply_pin_layer TopMetal2

# Pin sides and layers, each port exactly once
dict set rules pins {
  {pix_in_* scan_in[*]} west {Metal3 Metal5}
  {pix_out_* scan_out[*]} east {Metal3 Metal5}
  {axi_* cfg_clk cfg_rst_n} north {Metal4}
  {clk rst_n scan_en scan_mode} north {Metal4}
}

# Every pixel and scan pin of the side edges beside the band, from the tile row's top to the SRAM
# row's bottom, on Metal3 and Metal5 in turn, in bit order, at the layer pitch (specification,
# Floorplan, "Pixel pins")
lassign [dict get [xtc_plan] band] band_left band_bottom band_right band_top
dict set rules pin_windows [list \
  [list {pix_in_* scan_in[*]} west $band_bottom $band_top $::xtc_pixel_layers $::xtc_pixel_pitch] \
  [list {pix_out_* scan_out[*]} east $band_bottom $band_top $::xtc_pixel_layers $::xtc_pixel_pitch]]

# A pixel bit and a chain enter and leave at the same height
dict set rules pairs {
  {pix_in_data pix_out_data}
  {scan_in scan_out}
}

# Tiles and SRAMs unrotated, with the rows cut 10 um around them
dict set rules macro_orientations {xtc_tile R0 RM_IHPSG13_1P_512x64_c2_bm_bist R0}
dict set rules macro_halo_um 10.0

# Tiles abut with channels of 20 um at most
dict set rules macro_channels {xtc_tile 20.0}

# Scan: every flop a scan flop, macros aside; chains 0 to 7 on clk through the tiles, chain 8
# on cfg_clk
dict set rules scan_flops {sg13g2_sdf*}
dict set rules not_flops {sg13g2_slgcp_1 xtc_tile RM_IHPSG13_1P_512x64_c2_bm_bist}
dict set rules chains 9
dict set rules chain_spread 1

# Chain 8 holds only the cfg_clk flops, so only the clk chains are balanced
dict set rules balanced_chains 8
