# Supply current density

source [file join [file dirname [info script]] common.tcl]
set ::layout::tag em
::layout::require_env {CURRENT_DIR ODB TECH_LEF REPORT}
set nets {VDD VSS}
set pad_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
set scale 1.25
set fraction 0.6
set bin_size 20000
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"

# Read the DC current limits of the technology LEF
# Only the single AVERAGE value is read. A table form is refused, since no layer of this kit uses one.
::layout::require_file $::env(TECH_LEF)
set channel [open $::env(TECH_LEF)]
set layer ""
array set limit {}
while {[gets $channel line] >= 0} {
  regsub {#.*$} $line "" line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY} $line]} {
    if {![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*$} $line -> value]} {
      ::layout::stop "unparsed DCCURRENTDENSITY of $layer in $::env(TECH_LEF): [string trim $line]"
    }
    set limit($layer) $value
  }
}
close $channel
::layout::say "LEF limits: [join [lmap name [lsort [array names limit]] {format "%s %s" $name $limit($name)}] ", "]"

# Load the routed database
::layout::require_file $::env(ODB)
::layout::say "reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Cut layer between two adjacent routing layers
proc cut_between {first second} {
  global tech
  set lower [$tech findLayer $first]
  set upper [$tech findLayer $second]
  if {$lower eq "NULL" || $upper eq "NULL"} {
    return ""
  }
  if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
    lassign [list $upper $lower] lower upper
  }
  set cut [$lower getUpperLayer]
  if {$cut eq "NULL" || [$cut getUpperLayer] ne $upper} {
    return ""
  }
  return [$cut getName]
}

# Put a box into every bin that it overlaps
proc add_to_bins {table key box entry} {
  global bin_size
  upvar #0 $table bins
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
      lappend bins($key,$bx,$by) $entry
    }
  }
}

proc inside {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# Via of a row that joins two layers
# The solver joins a via to the nearest node on each layer, which can lie just outside the via, so a via that overlaps the box spanned by the two nodes is taken when none holds a node.
proc find_via {cut x0 y0 x1 y1} {
  global bin_size
  upvar #0 via_bins bins
  foreach {x y} [list $x1 $y1 $x0 $y0] {
    set key $cut,[expr {$x / $bin_size}],[expr {$y / $bin_size}]
    if {[info exists bins($key)]} {
      foreach entry $bins($key) {
        if {[inside [lindex $entry 0] $x $y]} {
          return [lindex $entry 1]
        }
      }
    }
  }
  set low_x [expr {min($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_x [expr {max($x0, $x1)}]
  set high_y [expr {max($y0, $y1)}]
  set middle_x [expr {($x0 + $x1) / 2.0}]
  set middle_y [expr {($y0 + $y1) / 2.0}]
  set best ""
  for {set bx [expr {$low_x / $bin_size}]} {$bx <= $high_x / $bin_size} {incr bx} {
    for {set by [expr {$low_y / $bin_size}]} {$by <= $high_y / $bin_size} {incr by} {
      if {![info exists bins($cut,$bx,$by)]} {
        continue
      }
      foreach entry $bins($cut,$bx,$by) {
        lassign [lindex $entry 0] vx1 vy1 vx2 vy2
        if {$vx1 > $high_x || $vx2 < $low_x || $vy1 > $high_y || $vy2 < $low_y} {
          continue
        }
        set distance [expr {abs(($vx1 + $vx2) / 2.0 - $middle_x) + abs(($vy1 + $vy2) / 2.0 - $middle_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [lindex $entry 1]]
        }
      }
    }
  }
  return [lindex $best 1]
}

# Index every instance outline, so that rows inside cells are told apart from the grid
array unset cell_bins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isPad] ? "pad cells" : [$master isBlock] ? "SRAMs" : [$master isCover] ? "bond pads" : "standard cells"}]
  set outline [$inst getBBox]
  set box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  add_to_bins cell_bins all $box [list $box $kind]
}

# Judge one net
set report [open $::env(REPORT) w]
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    ::layout::stop "no net $net_name in the database"
  }

  # Index the net's own wires and vias
  foreach table {wire_bins via_bins via_name via_cut via_cuts via_current worst counted skipped skipped_current} {
    array unset $table
  }
  set via_count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set boxes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
        lassign [$box getViaXY] via_x via_y
        set cuts 0
        set cut_layer ""
        foreach part $boxes {
          set part_layer [$part getTechLayer]
          if {[$part_layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$part_layer getName]
          } else {

            # A via's landing metal carries current sideways too, so it is judged as a wire of its own size
            set landing [list [expr {$via_x + [$part xMin]}] [expr {$via_y + [$part yMin]}] [expr {$via_x + [$part xMax]}] [expr {$via_y + [$part yMax]}]]
            add_to_bins wire_bins [$part_layer getName] $landing $landing
          }
        }
        add_to_bins via_bins $cut_layer $shape [list $shape $via_count $cuts]
        set via_name($via_count) [format "%s at %.3f %.3f" $cut_layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set via_cut($via_count) $cut_layer
        set via_cuts($via_count) $cuts
        set via_current($via_count) 0.0
        incr via_count
      } else {
        add_to_bins wire_bins [[$box getTechLayer] getName] $shape $shape
      }
    }
  }

  # Supply pads and the block pins beside them, where the file's sources lie
  set sources {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend sources [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $pad_masters $net_name]} {
      lappend pads $inst
    }
  }
  array unset pad_of_source
  array unset pad_current
  foreach source $sources {
    lassign $source x1 y1 x2 y2
    set best ""
    foreach pad $pads {
      set outline [$pad getBBox]
      set distance [expr {abs(($x1 + $x2) / 2.0 - ([$outline xMin] + [$outline xMax]) / 2.0) + abs(($y1 + $y2) / 2.0 - ([$outline yMin] + [$outline yMax]) / 2.0)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$pad getName]]
      }
    }
    set pad_of_source($source) [lindex $best 1]
    set pad_current([lindex $best 1]) 0.0
  }
  ::layout::verdict "$net_name supply pads" [expr {[llength $pads] > 0 && [array size pad_current] == [llength $pads]}] \
    "[llength $pads] pads of [dict get $pad_masters $net_name], [llength $sources] block pins, [array size pad_current] pads with a block pin beside them"

  # Read the current file
  set file [file join $::env(CURRENT_DIR) $net_name.current.csv]
  ::layout::require_file $file
  ::layout::say "reading $file"
  set channel [open $file]
  gets $channel first
  if {[string trim $first] ne $header} {
    ::layout::stop "$file: unknown header '$first'"
  }
  set unparsed 0
  set unmatched 0
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split [string trim $line] ,]
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {[llength $fields] != 7 || ![string is double -strict $x0] || ![string is double -strict $y0] \
        || ![string is double -strict $x1] || ![string is double -strict $y1] || ![string is double -strict $current]} {
      incr unparsed
      if {$unparsed <= 5} {
        ::layout::say "unparsed line $line_number of $file: $line"
      }
      continue
    }
    set current [expr {abs($current) * $scale}]
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]

    # Current leaving a block pin feeds its pad
    foreach source $sources {
      if {[inside $source $x0 $y0] != [inside $source $x1 $y1]} {
        set pad $pad_of_source($source)
        set pad_current($pad) [expr {$pad_current($pad) + $current}]
      }
    }

    # Wire: both ends on one of the net's own shapes
    if {$layer0 eq $layer1} {
      set width 0
      set key $layer0,[expr {$x0 / $bin_size}],[expr {$y0 / $bin_size}]
      if {[info exists wire_bins($key)]} {
        foreach shape $wire_bins($key) {
          if {[inside $shape $x0 $y0] && [inside $shape $x1 $y1]} {
            lassign $shape sx1 sy1 sx2 sy2
            if {$y0 == $y1 && $x0 != $x1} {
              set across [expr {$sy2 - $sy1}]
            } elseif {$x0 == $x1 && $y0 != $y1} {
              set across [expr {$sx2 - $sx1}]
            } else {
              set across [expr {min($sx2 - $sx1, $sy2 - $sy1)}]
            }
            set width [expr {max($width, $across)}]
          }
        }
      }
      if {$width > 0} {
        if {![info exists limit($layer0)]} {
          ::layout::stop "$layer0 has no DCCURRENTDENSITY in $::env(TECH_LEF)"
        }
        set density [expr {1000.0 * $current / ($width / double($dbu))}]
        set ratio [expr {$density / ($fraction * $limit($layer0))}]
        incr counted($layer0)
        if {![info exists worst($layer0)] || $ratio > [lindex $worst($layer0) 0]} {
          set worst($layer0) [list $ratio $density [format "%.3f um wide from %.3f %.3f to %.3f %.3f" \
            [expr {$width / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]]
        }
        if {$ratio > 1.0} {
          puts $report [format "over %s %s %.3f mA/um %.3f %.3f %.3f %.3f" $net_name $layer0 $density \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
        continue
      }
    } else {

      # Via: either end inside one of the net's vias on the cut between the two layers
      set cut [cut_between $layer0 $layer1]
      if {$cut eq ""} {
        incr unparsed
        ::layout::say "line $line_number of $file joins $layer0 and $layer1, which are not adjacent"
        continue
      }
      set found [find_via $cut $x0 $y0 $x1 $y1]
      if {$found ne ""} {
        set via_current($found) [expr {$via_current($found) + $current}]
        continue
      }
    }

    # Neither: the row lies in a cell's own metal when both ends are inside cell outlines
    set kinds {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      set key all,[expr {$x / $bin_size}],[expr {$y / $bin_size}]
      set kind ""
      if {[info exists cell_bins($key)]} {
        foreach entry $cell_bins($key) {
          if {[inside [lindex $entry 0] $x $y]} {
            set kind [lindex $entry 1]
            break
          }
        }
      }
      lappend kinds $kind
    }
    if {[lindex $kinds 0] ne "" && [lindex $kinds 1] ne ""} {
      set kind [lindex $kinds 1]
      incr skipped($kind)
      if {![info exists skipped_current($kind)] || $current > $skipped_current($kind)} {
        set skipped_current($kind) $current
      }
      continue
    }
    incr unmatched
    if {$unmatched <= 5} {
      ::layout::say "line $line_number of $file lies on none of the net's wires or vias and in no cell: $line"
    }
    puts $report "unmatched $net_name $line"
  }
  close $channel

  # Judge the vias, each by its total current over its cuts
  foreach index [array names via_current] {
    if {$via_current($index) == 0.0} {
      continue
    }
    set cut $via_cut($index)
    if {![info exists limit($cut)]} {
      ::layout::stop "$cut has no DCCURRENTDENSITY in $::env(TECH_LEF)"
    }
    set density [expr {1000.0 * $via_current($index) / $via_cuts($index)}]
    set ratio [expr {$density / ($fraction * $limit($cut))}]
    incr counted($cut)
    if {![info exists worst($cut)] || $ratio > [lindex $worst($cut) 0]} {
      set worst($cut) [list $ratio $density "$via_cuts($index) cuts, $via_name($index)"]
    }
    if {$ratio > 1.0} {
      puts $report [format "over %s %s %.4f mA/cut %s" $net_name $cut $density $via_name($index)]
    }
  }

  # Worst ratio per layer and cut
  ::layout::verdict "$net_name rows read" [expr {$unparsed == 0 && $line_number > 1}] "[expr {$line_number - 1}] rows, $unparsed unparsed"
  ::layout::verdict "$net_name rows placed" [expr {$unmatched == 0}] "$unmatched rows on none of the net's wires or vias and outside every cell"
  foreach layer [lsort [array names worst]] {
    lassign $worst($layer) ratio density where
    set unit [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "mA per cut" : "mA/um"}]
    ::layout::verdict "$net_name $layer" [expr {$ratio <= 1.0}] [format "%d items, worst %.4f %s, %.1f%% of the 60%% limit (%.3f %s), %s" \
      $counted($layer) $density $unit [expr {100.0 * $ratio}] [expr {$fraction * $limit($layer)}] $unit $where]
  }
  foreach kind [lsort [array names skipped]] {
    ::layout::say [format "%s: %d rows inside %s, not judged as grid wires, largest %.3f mA" \
      $net_name $skipped($kind) $kind [expr {1000.0 * $skipped_current($kind)}]]
  }

  # Current through each supply pad
  set total 0.0
  foreach pad [lsort [array names pad_current]] {
    ::layout::say [format "%s pad %s: %.2f mA" $net_name $pad [expr {1000.0 * $pad_current($pad)}]]
    set total [expr {$total + $pad_current($pad)}]
  }
  ::layout::say [format "%s pads in all: %.2f mA at %.2f times the file's currents" $net_name [expr {1000.0 * $total}] $scale]
  ::layout::verdict "$net_name pad currents" [expr {$total > 0.0}] "current found leaving [array size pad_current] block pins"
}
close $report
::layout::say "items over the limit and unplaced rows are listed in $::env(REPORT)"
::layout::finish "current-density check"
