# Moved pin: east_lat_out[3] 5.04 um below its partner west_lat_in[3]
# expect: pin pairs

set moved [ord::get_db_block]
set pin [lindex [[$moved findBTerm {east_lat_out[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(5.04 * [$moved getDbUnitsPerMicron])}]
set corners [list [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners
puts "Case: east_lat_out\[3\] moved down by 5.04 um"
