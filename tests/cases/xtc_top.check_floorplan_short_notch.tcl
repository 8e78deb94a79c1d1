# Short notch: the die grows by 30 rows to the north while the notch keeps its lower edge, so the
# notch is no longer a third of the height
# expect: notch proportions

set damaged [ord::get_db_block]
set micron [$damaged getDbUnitsPerMicron]
set die [$damaged getDieArea]
set taller [expr {[$die yMax] + round(30 * 3.78 * $micron)}]
set box [odb::Rect]
$box init [$die xMin] [$die yMin] [$die xMax] $taller
$damaged setDieArea $box
puts "Case: die raised to [expr {$taller / double($micron)}] um, notch as planned"
