# Gouda-TRK scan chains

set block [ord::get_db_block]

# Remove the blockages that global placement was given (flow/global_place.tcl)
if {![info exists ::gouda::placement_bands] || [llength $::gouda::placement_bands] == 0} {
  utl::error FLW 951 "no placement blockages from flow/global_place.tcl to remove"
}
foreach blockage $::gouda::placement_bands {
  odb::dbBlockage_destroy $blockage
}
puts "\[scan\] [llength $::gouda::placement_bands] global-placement blockages removed, [llength [$block getBlockages]] left"
set ::gouda::placement_bands {}
set chain_count 6

# Driver of a net, or NULL where a port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net on an instance pin, created where the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Walk back from a flop's clock pin through buffers, inverters and clock gates to the tree's root, counting inversions
proc clock_root {flop} {
  set iterm [$flop findITerm CLK]
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $inverted]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set iterm [$inst findITerm A]
      }
      sg13g2_inv_* {
        set iterm [$inst findITerm A]
        set inverted [expr {!$inverted}]
      }
      sg13g2_*lgcp_* {
        set iterm [$inst findITerm CLK]
      }
      default {
        return [list [$inst getName] $inverted]
      }
    }
  }
}

# Tell a synchronizer's first stage by its data from another clock tree, or by a constant as in a reset synchronizer
proc first_stage {flop} {
  set driver [net_driver [[$flop findITerm D] getNet]]
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {[info exists gouda::clock_root($source)]} {
    return [expr {[lindex $gouda::clock_root($source) 0] ne [lindex $gouda::clock_root($flop) 0]}]
  }
  return 0
}

# A flop that may end a chain: no synchronizer first stage, on the tree of the core clock's pad
proc chain_end {flop} {
  return [expr {![first_stage $flop] && [lindex $gouda::clock_root($flop) 0] eq "u_pad_core_clk"}]
}

# Scan flops with their clock trees and places
namespace eval ::gouda {
  variable clock_root
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
    set gouda::clock_root($inst) [clock_root $inst]
  }
}
puts "\[scan\] [llength $flops] scan flops"

# Group by clock tree and edge, with each flop's strip and serpentine place
set core [$block getCoreArea]
set strip_width [expr {[$core dx] / $chain_count}]
foreach flop $flops {
  lassign [$flop getLocation] x y
  set strip [expr {($x - [$core xMin]) / $strip_width}]
  set serpentine [expr {$strip % 2 ? -$y : $y}]
  lappend group($gouda::clock_root($flop)) [list $strip $serpentine $flop]
}

# Order the trees so that every link between two of them crosses between the core clock and another clock, as bounded in the constraints
set core_trees {}
set other_trees {}
foreach key [array names group] {
  if {[lindex $key 0] eq "u_pad_core_clk"} {
    lappend core_trees $key
    continue
  }
  set x_sum 0
  foreach entry $group($key) {
    set x_sum [expr {$x_sum + [lindex [[lindex $entry 2] getLocation] 0]}]
  }
  lappend other_trees [list [expr {$x_sum / [llength $group($key)]}] $key]
}
set other_trees [lmap entry [lsort -integer -index 0 $other_trees] {lindex $entry 1}]
set trees [concat [lrange $other_trees 0 0] $core_trees [lrange $other_trees 1 end]]

# Falling edges first, so that every flop shifts once a cycle
set trees [lmap entry [lsort -integer -index 0 [lmap key $trees {list [expr {[lindex $key 1] ? 0 : 1}] $key}]] {lindex $entry 1}]

# Within each tree, vertical strips from west to east, serpentine in y
set order {}
foreach key $trees {
  puts "\[scan\] tree [lindex $key 0], [expr {[lindex $key 1] ? "falling" : "rising"}] edge: [llength $group($key)] flops"
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $group($key)]] {
    lappend order [lindex $item 2]
  }
}

# Lockup latch and the tie cell that holds its reset off
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]

# Scan enable from its pad to every scan flop
set scan_enable [pin_net [$block findInst u_pad_scan_en] p2c]
foreach flop $flops {
  connect_pin $flop SCE $scan_enable
}

# Stitch six balanced chains from scan_in to scan_out
# The first (flops mod six) chains take one flop more than the rest, so that lengths differ by one at most
set length [expr {[llength $order] / $chain_count}]
set longer [expr {[llength $order] % $chain_count}]
set lockups 0
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {$length + ($chain < $longer ? 1 : 0)}]
  set members [lrange $order $first [expr {$first + $count - 1}]]
  incr first $count

  # End on a flop that is no synchronizer first stage and that the core clock's tree clocks, since the scan outputs
  # are timed against core_clk in mode func
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0 && ![chain_end [lindex $members $index]]} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 920 "scan chain $chain has no flop of the core clock's tree that is no synchronizer stage"
  }
  if {$index != $last} {
    set moved [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $moved]]
  }

  set previous_net [pin_net [$block findInst u_pad_scan_in_$chain] p2c]
  set previous NULL
  foreach flop $members {
    # Lockup latch where the chain crosses from one clock tree to another on the same edge
    if {$previous ne "NULL" && $gouda::clock_root($previous) ne $gouda::clock_root($flop) && [lindex $gouda::clock_root($previous) 1] == [lindex $gouda::clock_root($flop) 1]} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      set out [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $out
      foreach inst [list $latch $tie] {
        $inst setLocation {*}[$previous getLocation]
        $inst setPlacementStatus PLACED
      }
      set previous_net $out
      incr lockups
    }
    connect_pin $flop SCD $previous_net
    set previous_net [pin_net $flop Q]
    set previous $flop
  }

  # Chain output to its pad, dropping the tie cell that held it
  set pad_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old_net [$pad_pin getNet]
  connect_pin [$block findInst u_pad_scan_out_$chain] c2p $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "\[scan\] chain $chain: [llength $members] flops, ends on [[lindex $members end] getName]"
}
puts "\[scan\] $lockups lockup latches"
