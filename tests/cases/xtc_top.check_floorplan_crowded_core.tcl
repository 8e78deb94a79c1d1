# Crowded core: 400,000 um2 of extra flops in the band, about twice the top's own placed cells,
# which the core less the macros and the notch cannot hold within the bound
# expect: utilization

set damaged [ord::get_db_block]
set micron [$damaged getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_dfrbp_2]
set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
set count [expr {int(ceil(400000.0 / $area))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $damaged $master "crowding_$index"]
  $inst setLocation [expr {round(100 * $micron)}] [expr {round(900 * $micron)}]
  $inst setPlacementStatus PLACED
}
puts "Case: $count sg13g2_dfrbp_2 of [format %.1f $area] um2 added at (100, 900) um"
