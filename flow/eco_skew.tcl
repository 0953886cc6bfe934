# Gouda-TRK timing ECO: useful skew on any register short of setup
#
# gouda::skew_window_close (flow/skew.tcl) skews the window-close registers only, and the clock tree stage reads that
# file, so its content is part of that stage's inputs. The timing ECO skews any register in the same way here:
# gouda::eco_skew_endpoints margin_capture margin_launch max_late hold_floor takes every register whose data pin D is
# among the worst 200 setup endpoints with less slack than margin_capture, worst first, and adds delay cells on its
# clock pin by the rules of gouda::skew_window_close: never more than the slack of the paths that the register
# launches less margin_launch, never past the mean core_clk register clock arrival plus max_late, never below
# hold_floor of hold slack at the data pin, each cell measured as it goes in. Unlike there, where the smallest delay
# cell (about 0.18 ns) exceeds what the data pin needs, it still goes in if those limits allow it: in run full-18's
# timing ECO the loop filter's word[10] needed 0.124 ns and got no cell. It returns the number of cells inserted and
# prints each register with its cells. The placement estimate is set again only if a cell went in.

proc ::gouda::eco_skew_registers {margin} {
  # Names first: a path object does not outlive a timing update, which the slack queries below can start
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
                  -sort_by_slack] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set found {}
  foreach name $names {
    set d [get_pins -quiet $name]
    if {$d eq "" || [get_property $d lib_pin_name] ne "D"} {
      continue
    }
    set cell [get_cells -of_objects $d]
    set q [get_pins -quiet -of_objects $cell -filter "lib_pin_name == Q"]
    set ck [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$q eq "" || $ck eq ""} {
      continue
    }
    lappend found [list $cell [get_property $d slack_max] [get_property $q slack_max] $d $ck]
  }
  return $found
}

proc ::gouda::eco_skew_endpoints {margin_capture margin_launch max_late hold_floor} {
  set registers [gouda::eco_skew_registers $margin_capture]
  if {[llength $registers] == 0} {
    puts "\[skew\] no register is short of $margin_capture ns setup slack"
    return 0
  }
  lassign [gouda::mean_register_arrival] mean count
  puts [format {[skew] mean clock arrival of %d core_clk registers %.3f ns; cap %.3f ns} $count $mean [expr {$mean + $max_late}]]
  set all_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  array set delay {sg13g2_dlygate4sd3_1 0.538 sg13g2_dlygate4sd2_1 0.257 sg13g2_dlygate4sd1_1 0.180}
  set inserted 0
  set touched 0
  foreach item $registers {
    lassign $item register capture launch d ck
    # An earlier register's cells can have changed this one's slack
    set capture [get_property $d slack_max]
    set q [get_pins -of_objects $register -filter "lib_pin_name == Q"]
    set launch [get_property $q slack_max]
    set arrival [get_property $ck arrival_max_rise]
    # need: what brings the data pin to the aim; room: what the launched paths and the cap allow. The largest cell
    # within the need goes first; where even the smallest one exceeds the need, it goes in if it fits the room.
    set need [expr {$margin_capture - $capture}]
    set room [expr {min($launch - $margin_launch, $mean + $max_late - $arrival)}]
    set used {}
    set cells $all_cells
    while {$need > 0.005 && $room > 0.05} {
      set pick ""
      foreach cell $cells {
        if {$delay($cell) <= min($need, $room) + 0.02} {
          set pick $cell
          break
        }
      }
      if {$pick eq "" && [llength $cells] > 0 && $delay([lindex $cells end]) <= $room} {
        set pick [lindex $cells end]
      }
      if {$pick eq ""} {
        break
      }
      set before [get_property $ck arrival_max_rise]
      set buffer [insert_buffer -buffer_cell $pick -load_pins $ck -buffer_name skew_buf]
      set after [get_property $ck arrival_max_rise]
      set step [expr {$after - $before}]
      if {$step <= 0.05} {
        utl::error FLW 923 "one $pick on [get_full_name $register]/CLK moved its clock by [format %.3f $step] ns"
      }
      set delay($pick) $step
      set hold [get_property $d slack_min]
      if {$after > $mean + $max_late || ($hold ne "" && $hold < $hold_floor)} {
        remove_buffers [list $buffer]
        set cells [lrange $cells [expr {[lsearch $cells $pick] + 1}] end]
        if {[llength $cells] == 0} {
          break
        }
        continue
      }
      lappend used $pick
      incr inserted
      set need [expr {$need - $step}]
      set room [expr {$room - $step}]
    }
    if {[llength $used] > 0} {
      incr touched
    }
    puts [format {[skew] %-70s setup %7.3f launch %6.3f clock %6.3f -> %6.3f hold %6.3f cells %s} [get_full_name $register] \
      $capture $launch $arrival [get_property $ck arrival_max_rise] [get_property $d slack_min] \
      [expr {[llength $used] ? [join $used ,] : "none"}]]
  }
  if {$inserted > 0} {
    estimate_parasitics -placement
  }
  puts "\[skew\] $inserted cells on $touched of [llength $registers] registers short of setup"
  return $inserted
}
