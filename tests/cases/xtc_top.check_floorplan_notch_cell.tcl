# Cell in the notch: the first buffer of the band moved into the receiver's corner
# expect: keep-out notch

set damaged [ord::get_db_block]
set micron [$damaged getDbUnitsPerMicron]
foreach inst [$damaged getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
    break
  }
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {round(500 * $micron)}] [expr {round(1500 * $micron)}]
puts "Case: [$inst getName] moved to (500, 1500) um, inside the notch"
