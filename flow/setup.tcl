# Gouda-TRK flow setup

namespace eval ::gouda {
  variable macro_orientations {R0 MX}
  variable signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
}

# Find instances by master and name pattern
proc ::gouda::find_instances {master pattern} {
  set found {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" $pattern] {
    lappend found [sta::sta_to_db_inst $cell]
  }
  return [lsort -command ::gouda::compare_names $found]
}

proc ::gouda::compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc ::gouda::microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc ::gouda::dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Stop the flow with a list of faults
proc ::gouda::fail_on {faults what} {
  if {[llength $faults] == 0} {
    puts "\[check\] $what: clean"
    return
  }
  foreach fault [lrange $faults 0 19] {
    puts "\[check\] $what: $fault"
  }
  utl::error FLW 900 "[llength $faults] faults in $what"
}

# Read the SDC again and refuse names that match nothing
proc ::gouda::check_constraints {sdc_file} {
  tee -quiet -variable messages [list source $sdc_file]
  set faults {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|matches no|is not a} $line]} {
      lappend faults [string trim $line]
    }
  }
  fail_on $faults "constraints matching nothing in $sdc_file"

  tee -quiet -variable report {check_setup -verbose}
  set faults {}
  foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
      lappend faults [string trim $line]
    }
  }
  fail_on $faults "check_setup"
}

# Macros inside the core, on the site grid, R0 or MX, clear of each other and of the keep-out
proc ::gouda::check_macros {} {
  variable macro_orientations
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macros in the design"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $macro_orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set site [[lindex [$block getRows] 0] getSite]
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        lappend faults "$name overlaps the placement blockage at [microns [$area xMin]] [microns [$area yMin]]"
      }
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set area [$other getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  fail_on $faults "macro placement"
}

# Every supply pin on a supply net, every supply net tied to the grid
proc ::gouda::check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  fail_on $faults "supply pins"

  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::error FLW 901 "power grid of $net: $message"
    }
    puts "\[check\] power grid of $net: clean"
  }
}

# Clock nets that drive another clock net through a cell, in name order
proc ::gouda::clock_trunks {} {
  set block [ord::get_db_block]
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![gouda::is_clock_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set feeds_tree 0
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [gouda::is_clock_net $next]} {
          set feeds_tree 1
        }
      }
      if {$feeds_tree} {
        lappend trunks $net
        break
      }
    }
  }
  return [lsort -command ::gouda::compare_names $trunks]
}

# A net is a clock net when the timer propagates a clock along its driver
proc ::gouda::is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$iterm getName /]]
      return [expr {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]}]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set pin [sta::find_pin [$bterm getName]]
      return [expr {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]}]
    }
  }
  return 0
}

# Strip the rebuffer chains that setup repair strings along side branches
# An empty list would make remove_buffers strip every buffer, the clock tree too, so guard it.
proc ::gouda::strip_rebuffers {stage} {
  set rebuffers {}
  foreach cell [get_cells -quiet -hierarchical *rebuffer*] {
    lappend rebuffers [get_full_name $cell]
  }
  puts "\[$stage\] removing [llength $rebuffers] rebuffer cells"
  if {[llength $rebuffers] > 0} {
    remove_buffers {*}$rebuffers
  }
  return [llength $rebuffers]
}

# Hand each cell that sits inside a lane but joins no group to that lane
proc ::gouda::adopt_strays {} {
  set block [ord::get_db_block]
  set adopted 0

  # Pull cells that repair left outside the core back onto its edge
  # A buffer on a wire to a pad can land beyond the core's edge next to a lane, where it joins no group and the
  # legalizer, which keeps non-members out of the lanes, finds no site for it.
  set core [$block getCoreArea]
  set pulled 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed] || ![[$inst getMaster] isCore]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr pulled
    }
  }
  if {$pulled > 0} {
    puts "\[lanes\] $pulled cells pulled back inside the core"
  }

  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed] || ![[$inst getMaster] isCore]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
      }
    }
  }
  puts "\[lanes\] $adopted new cells joined their lane"
}

# Repair and clock buffers join no lane, and the legalizer keeps cells that are not members out of the lanes, so adopt them before every legalization
if {[info commands ::gouda::legalize] eq ""} {
  rename ::detailed_placement ::gouda::legalize
  proc ::detailed_placement {args} {
    gouda::adopt_strays
    gouda::legalize {*}$args
  }
}
