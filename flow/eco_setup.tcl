# Gouda-TRK timing ECO setup repair

# Edit cells one at a time in the view of the extracted wires
# repair_timing estimates every net from placement again as it starts, and on the routed chip that estimate reads
# lane 0's window close 0.6 to 0.95 ns lighter than sign-off, so it repairs the wrong paths or none. Each edit here is
# judged by the timer as it stands, with untouched nets on their scaled extracted wires.
#
# gouda::eco_setup_repair kind margin rounds
#   For every endpoint with less than margin ns of setup slack, worst first, it walks the endpoint's worst path and
#   tries, on each cell that drives a net of the path, one kind of edit:
#   - size: the next larger cell of the same function (sg13g2_NAME_N, larger N), then the next, while each one helps
#     and finds room within 10 um, in its own row or a row above or below (gouda::eco_slot);
#   - buffer: where the cell has no larger size, or its next larger size found no room, and its output edge is slower
#     than 0.3 ns at the slow corner, an sg13g2_buf_4 beside it, in a free run within 10 um, which takes the net's
#     loads and wire off the weak output.
#   An edit stays only if the endpoint gains at least 2 ps, the worst setup slack of the chip does not fall, and the
#   worst hold slack stays at or above the smaller of its value before the edit and 0.06 ns; otherwise it is undone.
#   An endpoint is left once it reaches the margin. Delay cells, pads and macros are not edited. It repeats for up to rounds rounds, until a round keeps no edit, and
#   returns the number of edits kept.
#   The two kinds run in separate calls, with the parasitics set again between them, because an insert_buffer after
#   replace_cell in one view stops with EST-0104 (inconsistent parasitics state).

namespace eval ::gouda {
  # Row y (dbu) -> list of {x0 x1 name} of the placed cells, and row y -> list of {x0 x1} of the rows' extents
  variable eco_cells {}
  variable eco_rows {}
  # Cells whose next larger size found no room, for the buffer kind
  variable eco_unfit {}
}

# A resize is kept only where the larger cell fits in the free run of sites around the cell, or in a free run within
# 10 um (the sum of the horizontal and vertical distance) in its own row or another, where it is put at once:
# legalization with the other cells locked then keeps it there. A larger cell left to the legalizer moved away by up
# to 75 um in lane 0's window close, which lengthened its nets beyond what the edit was judged on. Slots in the same
# row alone left 1045 to 2143 larger sizes out in run full-18, on the paths that kept its last setup misses.
proc ::gouda::eco_map_rows {} {
  variable eco_cells
  variable eco_rows
  set block [ord::get_db_block]
  set eco_cells [dict create]
  set eco_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend eco_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend eco_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

# The free run of sites in the cell's row around it, as {x0 x1}, or {} where the cell is off the rows
proc ::gouda::eco_free_run {inst} {
  variable eco_cells
  variable eco_rows
  set box [$inst getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set name [$inst getName]
  set left ""
  set right ""
  if {[dict exists $eco_rows $y]} {
    foreach span [dict get $eco_rows $y] {
      lassign $span x0 x1
      if {$x >= $x0 && $x < $x1} {
        set left $x0
        set right $x1
      }
    }
  }
  if {$left eq ""} {
    return {}
  }
  foreach cell [dict get $eco_cells $y] {
    lassign $cell x0 x1 other
    if {$other eq $name} {
      continue
    }
    if {$x1 <= $x && $x1 > $left} {
      set left $x1
    } elseif {$x0 >= $x && $x0 < $right} {
      set right $x0
    } elseif {$x0 < $x && $x1 > $x} {
      # Overlapped already: no run to grow into
      return {}
    }
  }
  return [list $left $right]
}

# The site where the larger cell goes: its own place where the free run around it is wide enough, else the nearest
# free run, within reach dbu of the cell, that takes it. Returns the new {x y}, or {} if none.
proc ::gouda::eco_slot {inst cell reach} {
  variable eco_cells
  set box [$inst getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set width [[[ord::get_db] findMaster $cell] getWidth]
  set run [gouda::eco_free_run $inst]
  if {$run ne "" && [lindex $run 1] - [lindex $run 0] >= $width} {
    return [list [expr {min($x, [lindex $run 1] - $width)}] $y]
  }
  return [gouda::eco_find_slot $y $x $width $reach [$inst getName]]
}

# The site {x y} nearest to {x y}, within reach dbu as the sum of the horizontal and vertical distance, where a cell of
# width dbu fits in a free run of a row, or {}; the cell named exclude, if any, counts as absent
proc ::gouda::eco_find_slot {y x width reach {exclude {}}} {
  variable eco_rows
  set best {}
  set best_distance [expr {$reach + 1}]
  foreach row_y [dict keys $eco_rows] {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} {
      continue
    }
    set nx [gouda::eco_find_slot_row $row_y $x $width [expr {$reach - $dy}] $exclude]
    if {$nx ne ""} {
      set distance [expr {abs($nx - $x) + $dy}]
      if {$distance < $best_distance} {
        set best [list $nx $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# The x nearest to x, within reach dbu, where a cell of width dbu fits in a free run of the row at y, or {}
proc ::gouda::eco_find_slot_row {y x width reach exclude} {
  variable eco_cells
  variable eco_rows
  if {![dict exists $eco_rows $y]} {
    return {}
  }
  set cells {}
  if {[dict exists $eco_cells $y]} {
    foreach c [dict get $eco_cells $y] {
      if {[lindex $c 2] ne $exclude} {
        lappend cells $c
      }
    }
  }
  set cells [lsort -integer -index 0 $cells]
  set best {}
  set best_distance [expr {$reach + 1}]
  foreach span [dict get $eco_rows $y] {
    lassign $span row_x0 row_x1
    set edge $row_x0
    foreach c [concat $cells [list [list $row_x1 $row_x1 {}]]] {
      lassign $c c0 c1
      if {$c1 <= $row_x0 || $c0 > $row_x1} {
        continue
      }
      set gap_x0 $edge
      set gap_x1 [expr {min($c0, $row_x1)}]
      if {$gap_x1 - $gap_x0 >= $width} {
        # The nearest position inside this run to x
        set nx [expr {min(max($x, $gap_x0), $gap_x1 - $width)}]
        set distance [expr {abs($nx - $x)}]
        if {$distance < $best_distance} {
          set best $nx
          set best_distance $distance
        }
      }
      set edge [expr {max($edge, $c1)}]
    }
  }
  return $best
}

# Record a new cell in the map
proc ::gouda::eco_note_cell {inst} {
  variable eco_cells
  set box [$inst getBBox]
  dict lappend eco_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

# Record a kept resize in the map and put the cell at its slot {x y}, in the orientation of the slot's row
proc ::gouda::eco_place_resized {inst slot} {
  variable eco_cells
  variable eco_rows
  lassign $slot x y
  set box [$inst getBBox]
  set old_y [$box yMin]
  set width [expr {[$box xMax] - [$box xMin]}]
  if {$x != [$box xMin] || $y != $old_y} {
    if {$y != $old_y} {
      $inst setOrient [lindex [dict get $eco_rows $y] 0 2]
    }
    # setLocation puts the lower left corner of the cell's box at the slot
    $inst setLocation $x $y
  }
  set name [$inst getName]
  set cells {}
  foreach cell [dict get $eco_cells $old_y] {
    if {[lindex $cell 2] ne $name} {
      lappend cells $cell
    }
  }
  dict set eco_cells $old_y $cells
  dict lappend eco_cells $y [list $x [expr {$x + $width}] $name]
}

proc ::gouda::eco_larger_cells {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+?)_([0-9]+)$} $master -> base size]} {
    return {}
  }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${base}_*] {
    if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $lib_cell] -> s] && $s > $size} {
      lappend sizes $s
    }
  }
  set names {}
  foreach s [lsort -unique -integer $sizes] {
    lappend names ${base}_$s
  }
  return $names
}

proc ::gouda::eco_edit_ok {end before_end before_wns before_hold} {
  set after_end [get_property $end slack_max]
  set after_wns [sta::worst_slack -max]
  set after_hold [sta::worst_slack -min]
  return [expr {$after_end > $before_end + 0.002 && $after_wns >= $before_wns - 0.0005
                && $after_hold >= min($before_hold, 0.06)}]
}

proc ::gouda::eco_setup_repair {kind margin rounds} {
  if {$kind ni {size buffer}} {
    utl::error FLW 930 "eco_setup_repair: kind must be size or buffer, not '$kind'"
  }
  set kept 0
  set sized 0
  set buffered 0
  set unfit 0
  set reach [ord::microns_to_dbu 10.0]
  gouda::eco_map_rows
  for {set round 1} {$round <= $rounds} {incr round} {
    # Names only: a path object does not outlive an edit
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    set changed 0
    foreach end_name $ends {
      set end [get_pins $end_name]
      set drivers {}
      foreach path [find_timing_paths -to $end -path_delay max] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend drivers [get_full_name $pin]
          }
        }
      }
      foreach driver_name $drivers {
        if {[get_property $end slack_max] >= $margin} {
          break
        }
        set driver [get_pins $driver_name]
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[string match *dlygate* $master] || [string match *IOPad* $master] || [string match RM_* $master]} {
          continue
        }
        # Larger sizes while each helps
        set larger {}
        if {$kind eq "size"} {
          set larger [gouda::eco_larger_cells $master]
        }
        foreach cell $larger {
          if {[get_property $end slack_max] >= $margin} {
            break
          }
          set db_inst [sta::sta_to_db_inst $inst]
          set slot [gouda::eco_slot $db_inst $cell $reach]
          if {$slot eq ""} {
            incr unfit
            dict set ::gouda::eco_unfit [get_full_name $inst] 1
            break
          }
          set before_end [get_property $end slack_max]
          set before_wns [sta::worst_slack -max]
          set before_hold [sta::worst_slack -min]
          replace_cell $inst $cell
          if {[gouda::eco_edit_ok $end $before_end $before_wns $before_hold]} {
            gouda::eco_place_resized $db_inst $slot
            puts [format {[eco] size %s %s -> %s: endpoint %.3f -> %.3f ns} [get_full_name $inst] $master $cell \
              $before_end [get_property $end slack_max]]
            set master $cell
            incr kept
            incr sized
            incr changed
          } else {
            replace_cell $inst $master
            break
          }
        }
        # A buffer beside a weak output at its largest size, or whose larger size found no room
        set no_size [expr {[llength [gouda::eco_larger_cells $master]] == 0
                           || [dict exists $::gouda::eco_unfit [get_full_name $inst]]}]
        if {$kind eq "buffer" && $no_size && ![string match *sdfrbpq* $master]} {
          set slew [get_property $driver slew_max]
          if {$slew ne "" && $slew > 0.3} {
            set net [get_nets -of_objects $driver]
            set box [[sta::sta_to_db_inst $inst] getBBox]
            # The buffer goes into a free run within 10 um of the driver, or not at all
            set slot [gouda::eco_find_slot [$box yMin] [$box xMin] \
              [[[ord::get_db] findMaster sg13g2_buf_4] getWidth] $reach]
            if {$slot eq ""} {
              incr unfit
              continue
            }
            set loc [list [ord::dbu_to_microns [lindex $slot 0]] [ord::dbu_to_microns [lindex $slot 1]]]
            set before_end [get_property $end slack_max]
            set before_wns [sta::worst_slack -max]
            set before_hold [sta::worst_slack -min]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $loc -buffer_name eco_setup \
              -net_name eco_setup_net]
            if {[gouda::eco_edit_ok $end $before_end $before_wns $before_hold]} {
              puts [format {[eco] buffer %s after %s (%s, edge %.3f ns): endpoint %.3f -> %.3f ns} [get_full_name $buffer] \
                $driver_name $master $slew $before_end [get_property $end slack_max]]
              gouda::eco_note_cell [sta::sta_to_db_inst $buffer]
              incr kept
              incr buffered
              incr changed
            } else {
              remove_buffers [list $buffer]
            }
          }
        }
      }
    }
    puts [format {[eco] setup %s round %d: %d edits kept; setup %.3f ns, TNS %.3f ns, hold %.3f ns} $kind $round $changed \
      [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    if {$changed == 0} {
      break
    }
  }
  puts "\[eco\] setup repair: $sized cells resized, $buffered buffers; $unfit larger sizes left out, with no room within 10 um"
  return $kept
}

# Strip chains of rebuffer cells
# The main flow's setup repair can string dozens of rebuffer cells, one after another, each driving only the next,
# between two cells that stand close together. gouda::eco_strip_chains removes every such chain of at least min_length
# cells, so that the chain's driver drives its load directly, and returns the nets that then join them (their wires
# are stale). It prints each chain with its ends.
proc ::gouda::eco_strip_chains {min_length} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set in_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set in_net [$iterm getNet]
      }
    }
    if {$in_net eq "" || $in_net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # A chain starts at a rebuffer cell whose driver is no rebuffer cell
    if {$driver eq "" || [string match *rebuffer* [$driver getName]]} {
      continue
    }
    set chain {}
    set cell $inst
    while {1} {
      lappend chain $cell
      set loads {}
      set fanout 0
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend loads [$load getInst]
            }
          }
          set fanout [llength [[$iterm getNet] getBTerms]]
        }
      }
      if {[llength $loads] == 1 && $fanout == 0 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
        set cell [lindex $loads 0]
      } else {
        break
      }
    }
    if {[llength $chain] >= $min_length} {
      lappend chains [list $driver $in_net $chain]
    }
  }
  set nets {}
  foreach item $chains {
    lassign $item driver in_net chain
    # remove_buffers strips every buffer, the clock tree too, when an argument matches nothing, so each name is the
    # timer's own and is checked to match exactly one cell
    set names {}
    foreach cell $chain {
      set name [string map {\\ {}} [$cell getName]]
      set found [get_cells -quiet $name]
      if {[llength $found] != 1 || [get_full_name $found] ne $name} {
        utl::error FLW 931 "rebuffer cell [$cell getName] not found by the timer as $name"
      }
      lappend names $name
    }
    set count_before [llength [$block getInsts]]
    set before [sta::worst_slack -max]
    if {[llength $names] == 0} {
      continue
    }
    remove_buffers {*}$names
    set removed [expr {$count_before - [llength [$block getInsts]]}]
    if {$removed != [llength $names]} {
      utl::error FLW 932 "removing a chain of [llength $names] rebuffer cells removed $removed cells"
    }
    # The driver's output net now reaches the chain's loads
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    puts [format {[eco] rebuffer chain of %d cells after %s removed; setup %.3f -> %.3f ns} [llength $names] \
      [$driver getName] $before [sta::worst_slack -max]]
  }
  puts "\[eco\] [llength $chains] rebuffer chains of $min_length cells or more removed"
  return $nets
}
