# Gouda-TRK: useful skew on the window-close registers
#
# The window close takes the correlator sums through a select net and an adder ripple into its integrators, and the
# paths that the same registers launch usually keep more slack. Delaying the clock of such a register by delay cells on
# its own clock pin moves slack from the launching side to the capturing side. The tree builder ignores
# set_clock_latency on pins, so the delay is built with insert_buffer -load_pins, one cell after another.
#
# In mode shift every scan register is a port register, and sign-off holds each one's clock within 1.2 ns of the mean
# register clock arrival. So the added delay is also capped by the register's own clock arrival: at most the mean
# arrival of the core-clock registers plus max_late. The placement estimate's offset from the mean carries over to
# sign-off within a few tens of picoseconds.
#
# A later clock also takes hold slack from the paths that the register captures, so a cell that leaves the data pin
# less than hold_floor of hold slack in the estimate is taken out again; the hold repair that follows the skew restores
# its own margin.
#
# gouda::skew_window_close margin_capture margin_launch max_late hold_floor
#   For every window-close register (u_close integrators and saturation flags) whose data pin has less setup slack than
#   margin_capture, it adds delay cells on the clock pin to bring that slack up to margin_capture, but never more than
#   the slack of the paths that the register launches less margin_launch, never past the cap on clock arrival, and
#   never below hold_floor of hold slack at the data pin. The largest of sg13g2_dlygate4sd3_1, sd2_1 and sd1_1 that
#   fits what is left goes in first; the delay of each cell is measured as it goes in, and a cell that overshoots the
#   cap or the hold floor is taken out again. It returns the number of cells inserted and prints each register with its
#   cells, its clock arrival and its hold slack.
#   The parasitics are estimated once, at the end: the resizer keeps those of the nets that each insertion changes,
#   and a full estimate after every cell takes about 10 s.

proc ::gouda::skew_registers {margin} {
  set found {}
  foreach cell [get_cells -quiet -hierarchical {*u_close/integrators* *u_close/saturated_q*}] {
    set d [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    set q [get_pins -quiet -of_objects $cell -filter "lib_pin_name == Q"]
    set ck [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$d eq "" || $q eq "" || $ck eq ""} {
      continue
    }
    set capture [get_property $d slack_max]
    if {$capture eq "" || $capture >= $margin} {
      continue
    }
    lappend found [list $cell $capture [get_property $q slack_max] $d $ck]
  }
  return [lsort -real -index 1 $found]
}

# Mean clock arrival (latest rising) of the registers of core_clk
proc ::gouda::mean_register_arrival {} {
  set n 0
  set sum 0.0
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} {
      continue
    }
    set a [get_property $pin arrival_max_rise]
    if {$a eq ""} {
      continue
    }
    set sum [expr {$sum + $a}]
    incr n
  }
  if {$n < 1000} {
    utl::error FLW 921 "only $n core_clk register clock pins have an arrival"
  }
  return [list [expr {$sum / $n}] $n]
}

proc ::gouda::skew_window_close {margin_capture margin_launch max_late hold_floor} {
  set registers [gouda::skew_registers $margin_capture]
  if {[llength $registers] == 0} {
    puts "\[skew\] no window-close register is short of $margin_capture ns setup slack"
    return 0
  }
  lassign [gouda::mean_register_arrival] mean count
  puts [format {[skew] mean clock arrival of %d core_clk registers %.3f ns; cap %.3f ns} $count $mean [expr {$mean + $max_late}]]
  # Cells from the longest delay down, with the slow-corner delay at light load from the kit's Liberty as the first
  # guess; each guess is replaced by the delay measured when the cell goes in.
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  array set delay {sg13g2_dlygate4sd3_1 0.538 sg13g2_dlygate4sd2_1 0.257 sg13g2_dlygate4sd1_1 0.180}
  set inserted 0
  set touched 0
  foreach item $registers {
    lassign $item register capture launch d ck
    set arrival [get_property $ck arrival_max_rise]
    set budget [expr {min($margin_capture - $capture, $launch - $margin_launch, $mean + $max_late - $arrival)}]
    set used {}
    set start $arrival
    while {$budget > 0.05} {
      set pick ""
      foreach cell $cells {
        if {$delay($cell) <= $budget + 0.02} {
          set pick $cell
          break
        }
      }
      if {$pick eq ""} {
        break
      }
      set before [get_property $ck arrival_max_rise]
      set buffer [insert_buffer -buffer_cell $pick -load_pins $ck -buffer_name skew_buf]
      set after [get_property $ck arrival_max_rise]
      set step [expr {$after - $before}]
      if {$step <= 0.05} {
        utl::error FLW 920 "one $pick on [get_full_name $register]/CLK moved its clock by [format %.3f $step] ns"
      }
      set delay($pick) $step
      set hold [get_property $d slack_min]
      if {$after > $mean + $max_late || ($hold ne "" && $hold < $hold_floor)} {
        # Overshoot past the cap or the hold floor: take this cell out again and try a smaller one
        remove_buffers [list $buffer]
        set cells [lrange $cells [expr {[lsearch $cells $pick] + 1}] end]
        if {[llength $cells] == 0} {
          break
        }
        continue
      }
      lappend used $pick
      incr inserted
      set budget [expr {$budget - $step}]
    }
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
    if {[llength $used] > 0} {
      incr touched
    }
    puts [format {[skew] %-70s setup %7.3f launch %6.3f clock %6.3f -> %6.3f hold %6.3f cells %s} [get_full_name $register] \
      $capture $launch $start [get_property $ck arrival_max_rise] [get_property $d slack_min] \
      [expr {[llength $used] ? [join $used ,] : "none"}]]
  }
  estimate_parasitics -placement
  puts "\[skew\] $inserted cells on $touched of [llength $registers] window-close registers"
  return $inserted
}
