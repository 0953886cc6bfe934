# Gouda-TRK timing ECO setup repair

# Edit cells one at a time in the view of the extracted wires
# repair_timing estimates every net from placement again as it starts, and on the routed chip that estimate reads
# lane 0's window close 0.6 to 0.95 ns lighter than sign-off, so it repairs the wrong paths or none. Each edit here is
# judged by the timer as it stands, with untouched nets on their scaled extracted wires.
#
# gouda::eco_setup_repair kind margin rounds
#   For every endpoint with less than margin ns of setup slack, worst first, it walks the endpoint's worst path and
#   tries, on each cell that drives a net of the path, one kind of edit:
#   - size: the next larger cell of the same function (sg13g2_NAME_N, larger N), then the next, while each one helps;
#   - buffer: where the cell has no larger size and its output edge is slower than 0.3 ns at the slow corner, an
#     sg13g2_buf_4 beside it, which takes the net's loads and wire off the weak output.
#   An edit stays only if the endpoint gains at least 2 ps, the worst setup slack of the chip does not fall, and the
#   worst hold slack stays at or above the smaller of its value before the edit and 0.06 ns; otherwise it is undone.
#   An endpoint is left once it reaches the margin. Delay cells, pads and macros are not edited. It repeats for up to rounds rounds, until a round keeps no edit, and
#   returns the number of edits kept.
#   The two kinds run in separate calls, with the parasitics set again between them, because an insert_buffer after
#   replace_cell in one view stops with EST-0104 (inconsistent parasitics state).

namespace eval ::gouda {}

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
          set before_end [get_property $end slack_max]
          set before_wns [sta::worst_slack -max]
          set before_hold [sta::worst_slack -min]
          replace_cell $inst $cell
          if {[gouda::eco_edit_ok $end $before_end $before_wns $before_hold]} {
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
        # A buffer beside a weak output at its largest size
        if {$kind eq "buffer" && [llength [gouda::eco_larger_cells $master]] == 0 && ![string match *sdfrbpq* $master]} {
          set slew [get_property $driver slew_max]
          if {$slew ne "" && $slew > 0.3} {
            set net [get_nets -of_objects $driver]
            set box [[sta::sta_to_db_inst $inst] getBBox]
            set loc [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            set before_end [get_property $end slack_max]
            set before_wns [sta::worst_slack -max]
            set before_hold [sta::worst_slack -min]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $loc -buffer_name eco_setup \
              -net_name eco_setup_net]
            if {[gouda::eco_edit_ok $end $before_end $before_wns $before_hold]} {
              puts [format {[eco] buffer %s after %s (%s, edge %.3f ns): endpoint %.3f -> %.3f ns} [get_full_name $buffer] \
                $driver_name $master $slew $before_end [get_property $end slack_max]]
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
  puts "\[eco\] setup repair: $sized cells resized, $buffered buffers"
  return $kept
}
