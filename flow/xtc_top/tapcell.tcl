# xtc_top rows

source $::env(DESIGN_DIR)/geometry.tcl
set plan [xtc_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut rows under the macros and out of the gaps between tiles, with a keep-out for pin access
cut_rows -halo_width_x 10 -halo_width_y 10

# Trim the rows that reach into the notch to start east of it
lassign [dict get $plan notch] left bottom right top
set notch_right [expr {round($right * $dbu)}]
set notch_bottom [expr {round($bottom * $dbu)}]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_bottom || [$box xMin] >= $notch_right} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x [expr {[$box xMin] + int(ceil(double($notch_right - [$box xMin]) / $site_width)) * $site_width}]
  set sites [expr {([$box xMax] - $x) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
  }
  incr trimmed
}
puts "xtc_top: $trimmed rows trimmed at the notch"

# Drop row pieces too narrow for a supply strap to cross, such as the 4.8 um left between the
# halos of SRAMs 4 and 5, whose rails the grid could not reach (PDN-0179)
set narrowest [expr {round(20.0 * $dbu)}]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $narrowest} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "xtc_top: $dropped rows narrower than 20 um dropped"
