# Gouda-TRK: useful skew on the window-close registers
#
# The window close takes the correlator sums through a compare, a select net and an adder ripple into its integrators,
# and wirelength-driven placement spreads it along its lane's context memory, so those paths miss setup by up to
# 1.15 ns after the tree while the paths that the same registers launch keep 0.76 ns or more (run full-4's tree
# database, trial skew). Delaying the clock of each such register by delay cells on its own clock pin moves that slack
# from the launching side to the capturing side. The tree builder ignores set_clock_latency on pins, so the delay is
# built with insert_buffer -load_pins, one cell after another on the register's clock pin.
#
# gouda::skew_window_close margin_capture margin_launch cell
#   For every window-close register (u_close integrators and saturation flags) whose data pin misses setup, it adds
#   enough cells to cover the miss plus margin_capture, but never more than the slack of the paths that the register
#   launches less margin_launch. The delay of one cell is measured on the worst register first. It returns the number
#   of cells inserted and prints each register with its cells.

proc ::gouda::skew_registers {} {
  set found {}
  foreach cell [get_cells -quiet -hierarchical {*u_close/integrators* *u_close/saturated_q*}] {
    set d [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    set q [get_pins -quiet -of_objects $cell -filter "lib_pin_name == Q"]
    set ck [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$d eq "" || $q eq "" || $ck eq ""} {
      continue
    }
    set capture [get_property $d slack_max]
    if {$capture eq "" || $capture >= 0} {
      continue
    }
    lappend found [list $cell $capture [get_property $q slack_max] $d $ck]
  }
  return [lsort -real -index 1 $found]
}

proc ::gouda::skew_window_close {margin_capture margin_launch cell} {
  set registers [gouda::skew_registers]
  if {[llength $registers] == 0} {
    puts "\[skew\] no window-close register misses setup"
    return 0
  }
  # Measure one cell on the worst register
  lassign [lindex $registers 0] first capture launch d ck
  set before [get_property $d slack_max]
  insert_buffer -buffer_cell $cell -load_pins $ck -buffer_name skew_buf
  estimate_parasitics -placement
  set step [expr {[get_property $d slack_max] - $before}]
  if {$step <= 0.05} {
    utl::error FLW 920 "one $cell on [get_full_name $first]/CLK moved setup slack by [format %.3f $step] ns"
  }
  puts [format {[skew] one %s adds %.3f ns of clock delay} $cell $step]
  set inserted 1
  foreach item $registers {
    lassign $item register capture launch d ck
    set want [expr {min(-$capture + $margin_capture, $launch - $margin_launch)}]
    set cells [expr {max(0, int(ceil($want / $step)))}]
    while {$cells * $step > $launch - $margin_launch && $cells > 0} {
      incr cells -1
    }
    set have [expr {$register eq $first ? 1 : 0}]
    for {set i $have} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $ck -buffer_name skew_buf
      incr inserted
    }
    puts [format {[skew] %-70s setup %7.3f launch %6.3f cells %d} [get_full_name $register] $capture $launch [expr {max($cells, $have)}]]
  }
  puts "\[skew\] $inserted cells on [llength $registers] window-close registers"
  return $inserted
}
