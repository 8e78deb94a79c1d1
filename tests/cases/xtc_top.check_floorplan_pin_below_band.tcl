# Pin below the band: the west edge's lowest pixel pin moved 50 um down, past the band's lower edge
# to beside tile 0, on its own layer
# expect: pin window west

set damaged [ord::get_db_block]
set micron [$damaged getDbUnitsPerMicron]
set lowest ""
foreach bterm [$damaged getBTerms] {
  if {![string match pix_in_* [$bterm getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$lowest eq "" || [$box yMin] < $lowest_y} {
    set lowest $bterm
    set lowest_y [$box yMin]
  }
}
set pin [lindex [$lowest getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
set y0 [expr {$lowest_y - round(50 * $micron) - $height}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 [expr {$y0 + $height}]
puts "Case: [$lowest getName] moved from y [expr {$lowest_y / double($micron)}] to [expr {$y0 / double($micron)}] um, beside tile 0"
