# Clock skew and insertion delay

source [file join [file dirname [info script]] common.tcl]
set ::layout::tag clock
::layout::require_env {ODB SDC CORNER REPORT}
set corner $::env(CORNER)
set clocks {core_clk smp_clk spi_sck}

# Load one corner, so that no latency mixes corners
::layout::require_file $::env(ODB)
::layout::require_file $::env(SDC)
::layout::say "reading $::env(ODB) at the $corner corner"
::layout::read_corner $corner
read_db $::env(ODB)

# Read parasitics before the SDC, because the port budgets count from the built tree
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  ::layout::require_file $spef
  ::layout::say "parasitics: $spef"
  read_spef $spef
} else {
  set rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  ::layout::require_file $rc
  ::layout::say "parasitics: no SPEF, so the flow's RC estimate from placement ($rc)"
  source $rc
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Remove the SDC's on-chip variation, so that latencies are nominal
unset_timing_derate
sta::worst_slack_cmd max

# Check that no tree inverts, since a sink's latency is taken from the clock edge of the same sense
::layout::clock_trunks $clocks
set inverting {}
foreach {name cell} [array get ::layout::tree_cells] {
  if {$cell eq "NULL" || [$cell is_inverter]} {
    lappend inverting $name
  }
}
::layout::verdict "tree cells" [expr {[llength $inverting] == 0}] \
  "[array size ::layout::tree_cells] cells pass a clock on, [llength $inverting] of them inverting or without a Liberty view[::layout::first_names $inverting]"

# Collect register and SRAM clock pins
set sinks [all_registers -clock_pins]
array set macro_pin {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sinks $pin
      set macro_pin([get_full_name $pin]) 1
    }
  }
}
set sinks [lsort -unique $sinks]
::layout::say "[llength $sinks] sinks"

# Find the active edge of a sink from its clock-to-output or latch arc, or take the rise where it has none
proc active_edge {pin} {
  set edge rise
  set vertex [lindex [$pin vertices] 0]
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
      break
    }
  }
  $arcs finish
  return $edge
}

# Measure the latency of each sink's active edge from the clock port, at the late side
# A fall that reaches the pin starts at the clock's falling edge, half a period after the rise, as no tree inverts.
set report [open $::env(REPORT) w]
array set latencies {}
array set register_latencies {}
array set falling {}
array set rising_latencies {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set found [get_property $pin clocks]
  if {[llength $found] == 0} {
    lappend unclocked $name
    puts $report "unclocked $name"
    continue
  }
  set edge [active_edge $pin]
  set arrival [get_property $pin arrival_max_$edge]
  foreach clock $found {
    set clock_name [get_name $clock]
    set start [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
    if {![string is double -strict $arrival]} {
      lappend unclocked $name
      puts $report "unclocked $name (no arrival at the $edge edge)"
      continue
    }
    set latency [expr {$arrival - $start}]
    lappend latencies($clock_name) [list $latency $name]
    if {$edge eq "fall"} {
      lappend falling($clock_name) $name
    }
    if {![info exists macro_pin($name)]} {
      lappend register_latencies($clock_name) [list $latency $name]
      if {$edge eq "rise"} {
        lappend rising_latencies($clock_name) [list $latency $name]
      }
    }
    puts $report [format "%s %s %s %.4f" $clock_name $edge $name $latency]
  }
}
close $report

# Spread of a list of {latency name}
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
  }
  return [list [lindex $low 0] [lindex $high 0] [expr {$total / [llength $entries]}] [lindex $low 1] [lindex $high 1]]
}

# Report the figures of each clock
foreach clock_name $clocks {
  if {![info exists latencies($clock_name)]} {
    ::layout::verdict "$clock_name sinks" 0 "no sink reached by $clock_name"
    continue
  }
  lassign [spread $latencies($clock_name)] low high mean first last
  ::layout::say [format "%s %s: %d sinks, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, earliest %s, latest %s" \
    $clock_name $corner [llength $latencies($clock_name)] $low $high $mean [expr {$high - $low}] $first $last]
  if {[info exists register_latencies($clock_name)]} {
    lassign [spread $register_latencies($clock_name)] low high mean
    ::layout::say [format "%s %s: %d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
      $clock_name $corner [llength $register_latencies($clock_name)] $low $high $mean [expr {$high - $low}]]
  }
  if {[info exists falling($clock_name)]} {
    ::layout::say "$clock_name $corner: [llength $falling($clock_name)] sinks act on the falling edge, which includes the input pad's fall delay: [join [lrange $falling($clock_name) 0 3] ", "]"
    if {[info exists rising_latencies($clock_name)]} {
      lassign [spread $rising_latencies($clock_name)] low high mean
      ::layout::say [format "%s %s: %d registers on the rising edge, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
        $clock_name $corner [llength $rising_latencies($clock_name)] $low $high $mean [expr {$high - $low}]]
    }
  }
  ::layout::say "$clock_name $corner: no skew or insertion target in the specification, so the figures are reported without a limit"
}
::layout::verdict "clocked sinks" [expr {[llength $unclocked] == 0}] "[llength $unclocked] sinks without a clock arrival[::layout::first_names $unclocked]"
::layout::say "latency of every sink is listed in $::env(REPORT)"
::layout::finish "clock check at the $corner corner"
