# xtc_top notch and scan flops

source $::env(DESIGN_DIR)/geometry.tcl
set plan [xtc_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep cells, wires and straps out of the receiver's notch
lassign [dict get $plan notch] left bottom right top
set x0 [expr {round($left * $dbu)}]
set y0 [expr {round($bottom * $dbu)}]
set x1 [expr {round($right * $dbu)}]
set y1 [expr {round($top * $dbu)}]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}
puts "xtc_top: notch blocked from ($left, $bottom) to ($right, $top) um"

# Swap every flop for its scan equivalent
# scan_replace crashes on this kit once the power grid exists, so it runs here.
scan_replace

# Drive every scan enable from scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  }
}
puts "xtc_top: $scan_flops scan flops on scan_en"
