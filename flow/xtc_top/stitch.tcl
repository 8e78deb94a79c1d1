# xtc_top scan chains

source $::env(DESIGN_DIR)/geometry.tcl
set block [ord::get_db_block]

# Driver of a net, or an empty string
proc xtc_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc xtc_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Follow a clock pin back through gates and buffers to its port
proc xtc_clock_port {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [xtc_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} {
      set source [$inst findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# Tell whether a flop samples a reset port, which makes it a synchronizer's first stage
proc xtc_first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[string match *rst_n [$bterm getName]]} {
        return 1
      }
    }
    set driver [xtc_driver $net]
    if {$driver eq "" || ![xtc_is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Net behind an input port's buffer
proc xtc_input_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [xtc_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# Move what an output port's tie cell drove, the port buffer or the port, onto a chain's last net
proc xtc_drive_output {block name net} {
  set port_net [[$block findBTerm $name] getNet]
  set driver [xtc_driver $port_net]
  if {$driver ne "" && [xtc_is_buffer [$driver getInst]]} {
    set port_net [[[$driver getInst] findITerm A] getNet]
    set driver [xtc_driver $port_net]
  }
  if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 932 "Scan output $name is not held by a tie cell."
  }
  odb::dbInst_destroy [$driver getInst]
  foreach pin [$port_net getITerms] {
    $pin disconnect
    $pin connect $net
  }
  foreach bterm [$port_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $port_net
}

# Link a chain from a net through the flops in order, and return the last flop's output net
proc xtc_link {net flops} {
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  return $net
}

# Sort the top's scan flops by clock
set core_flops {}
set config_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [xtc_clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch -- $port {
    clk { lappend core_flops [list $inst $x $y] }
    cfg_clk { lappend config_flops [list $inst $x $y] }
    default { utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$port'." }
  }
}
puts "xtc_top: [llength $core_flops] clk and [llength $config_flops] cfg_clk scan flops"

# Core chains: tiles 0 to 5, which the RTL already chains from scan_in, then the top's flops
# The tiles' scan inputs keep the RTL's connections, so the functional netlist matches the RTL at
# every tile pin. Each chain's flops run west in the lower half of its band of rows and back east
# in the upper half, from tile 5 to scan_out on the east edge.
set last_tile ""
foreach tile [xtc_macros xtc_tile] {
  if {[xtc_instance_index [$tile getName]] == 5} {
    set last_tile $tile
  }
}
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  # Take one band of rows by height, out west and back east
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  set band [lrange $core_flops $first $last]
  set middle [expr {[llength $band] / 2}]
  set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
  set homeward [lsort -integer -index 1 [lrange $band $middle end]]
  set lane [lmap flop [concat $outward $homeward] {lindex $flop 0}]
  if {[llength $lane] > 1 && [xtc_first_sync_stage [lindex $lane end]]} {
    set lane [lreplace $lane end-1 end [lindex $lane end] [lindex $lane end-1]]
  }

  # Follow tile 5's chain through the flops to scan_out
  set tile_output [$last_tile findITerm "scan_out\[$chain\]"]
  set net [$tile_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_$chain"]
    $tile_output connect $net
  }
  xtc_drive_output $block "scan_out\[$chain\]" [xtc_link $net $lane]
  puts "xtc_top: chain $chain has [llength $lane] top flops after tile 5"
}

# Configuration chain, west to east, never ending on a synchronizer's first stage
set order [lmap flop [lsort -integer -index 1 $config_flops] {lindex $flop 0}]
if {[llength $order] > 1 && [xtc_first_sync_stage [lindex $order end]]} {
  set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
}
xtc_drive_output $block "scan_out\[8\]" [xtc_link [xtc_input_net $block "scan_in\[8\]"] $order]
puts "xtc_top: chain 8 has [llength $order] top flops"
