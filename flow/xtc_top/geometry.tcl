# xtc_top floorplan geometry

# Spacings in um
set ::xtc_margin 10.0
set ::xtc_strip 60.0
set ::xtc_tile_gap 20.0
set ::xtc_band 150.0
# The notch clears the band only (specification, Floorplan): 15 um puts its lower edge on row
# grid step n = 133 with a 150 um band.
set ::xtc_notch_clearance 15.0
# Free column between the notch and row A, which carries SRAM 0's wires to the band
set ::xtc_column 70.0
# Gap between neighbouring SRAMs of row A
set ::xtc_sram_gap 20.0

set ::xtc_site_width 0.48
set ::xtc_row_height 3.78

# Pixel pins on the west and east edges (specification, Floorplan, "Pixel pins"): all within the
# band's height, alternating between the two horizontal layers in the band's bit order. Each
# layer keeps its pins three 0.42 um tracks apart, one track for a wire or a neighbour's via pad
# between them, and the second layer's pins sit one track above the first layer's, over a
# Metal3 track that carries no pin. Pins are the layers' 0.20 um width.
set ::xtc_pin_track 0.42
set ::xtc_pixel_layers {Metal3 Metal5}
set ::xtc_pixel_pitch 1.26
set ::xtc_pixel_offset 0.42
set ::xtc_pixel_pin_width 0.20
set ::xtc_pixel_pin_length 0.80

proc xtc_snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc xtc_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "Master $name is not loaded."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc xtc_plan {} {
  lassign [xtc_master_size xtc_tile] tile_width tile_height
  lassign [xtc_master_size RM_IHPSG13_1P_512x64_c2_bm_bist] sram_width sram_height
  set site $::xtc_site_width
  set row $::xtc_row_height

  # Core origin on the site and row grid
  set core_x [xtc_snap $::xtc_margin $site]
  set core_y [xtc_snap $::xtc_margin $row]

  # Tiles abut along the south edge
  # The pitch rounds down to the site grid, so that no channel grows past the gap.
  set pitch [expr {floor(($tile_width + $::xtc_tile_gap) / $site + 1e-6) * $site}]
  set tiles {}
  for {set t 0} {$t < 6} {incr t} {
    lappend tiles [list [expr {$core_x + $::xtc_strip + $t * $pitch}] $core_y]
  }
  set array_right [expr {[lindex $tiles 5 0] + $tile_width}]
  set core_right [expr {$array_right + $::xtc_strip}]
  set die_width [xtc_snap [expr {$core_right + $::xtc_margin}] $site]
  set band_bottom [expr {$core_y + $tile_height}]
  set band_top [xtc_snap [expr {$band_bottom + $::xtc_band}] $row]

  # The notch is a fifth of the width and a third of the height, and its lower edge clears the
  # band. On rows of 3.78 um the die is 11.34 n um high and the notch's lower edge 7.56 n um up.
  set notch_x [xtc_snap [expr {$die_width / 5.0}] $site]
  set n [expr {int(ceil(($band_top + $::xtc_notch_clearance) / (2.0 * $row) - 1e-6))}]
  set notch_y [expr {2 * $n * $row}]
  set die_height [expr {3 * $n * $row}]
  set core_top [expr {$die_height - $core_y}]

  # Row A on the band: SRAM 5 centred on its tile, SRAM 1 east of the column beside the notch,
  # SRAMs 2 to 4 after it at the row's gap
  set sram_y $band_top
  set centred5 [xtc_snap [expr {[lindex $tiles 5 0] + ($tile_width - $sram_width) / 2.0}] $site]
  set first [expr {ceil(($notch_x + $::xtc_column) / $site - 1e-6) * $site}]
  set step [expr {ceil(($sram_width + $::xtc_sram_gap) / $site - 1e-6) * $site}]
  set row_a {}
  for {set k 1} {$k <= 4} {incr k} {
    lappend row_a [list [expr {$first + ($k - 1) * $step}] $sram_y]
  }
  lappend row_a [list $centred5 $sram_y]
  if {[lindex $row_a 3 0] + $sram_width + $::xtc_sram_gap > $centred5 + 1e-6} {
    utl::error FLW 903 "SRAMs 1 to 4 from [format %.2f $first] um run into SRAM 5 at [format %.2f $centred5] um."
  }
  set row_a_top [expr {$sram_y + $sram_height}]

  # Row B: SRAM 0 above SRAM 1, flush with the core's top on the row grid, pins facing the
  # channel over row A
  set row_b_y [expr {$core_y + floor(($core_top - $sram_height - $core_y) / $row + 1e-6) * $row}]
  set srams [concat [list [list $first $row_b_y]] $row_a]
  set sram0_right [expr {$first + $sram_width}]

  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $core_x $core_y $core_right $core_top] \
    tile_size [list $tile_width $tile_height] \
    sram_size [list $sram_width $sram_height] \
    tiles $tiles \
    srams $srams \
    rows $n \
    band [list $core_x $band_bottom $core_right $band_top] \
    column [list $notch_x $band_top $first $row_a_top] \
    channel [list $first $row_a_top $sram0_right $row_b_y] \
    config [list $sram0_right $row_a_top $core_right $core_top] \
    notch [list 0 $notch_y $notch_x $die_height]]
}

# Centre heights and layers of COUNT pixel pins within BOTTOM to TOP, in the band's bit order:
# pin k on layer k mod 2, at k / 2 layer pitches plus the layer's offset, the whole set centred
# in the range on the track grid
proc xtc_pixel_pins {count bottom top} {
  set layers [llength $::xtc_pixel_layers]
  set last [expr {$count - 1}]
  set span [expr {($last / $layers) * $::xtc_pixel_pitch + ($last % $layers) * $::xtc_pixel_offset}]
  set half [expr {$::xtc_pixel_pin_width / 2.0}]
  set first [expr {floor(($bottom + (($top - $bottom) - $span) / 2.0) / $::xtc_pin_track + 1e-6) * $::xtc_pin_track}]
  if {$first - $half < $bottom - 1e-6 || $first + $span + $half > $top + 1e-6} {
    utl::error FLW 904 "$count pixel pins take [format %.2f $span] um and do not fit between [format %.2f $bottom] and [format %.2f $top] um."
  }
  set pins {}
  for {set k 0} {$k < $count} {incr k} {
    set y [expr {$first + ($k / $layers) * $::xtc_pixel_pitch + ($k % $layers) * $::xtc_pixel_offset}]
    lappend pins [list [format %.3f $y] [lindex $::xtc_pixel_layers [expr {$k % $layers}]]]
  }
  return $pins
}

# Tile or SRAM index from an instance name such as g_tile[3].u_tile
proc xtc_instance_index {name} {
  if {![regexp {\[(\d+)\\?\]} $name -> index]} {
    utl::error FLW 902 "No index in instance name $name."
  }
  return $index
}

proc xtc_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
