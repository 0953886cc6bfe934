# Gouda-TRK timing ECO placement rounds

# Load the round's database
# ECO_ROUND=func repairs setup and hold under the flow's constraints, and ECO_ROUND=shift repairs hold under those of
# mode shift, where every tree runs from the core clock pad. A round routes nothing: it removes the wires of every net
# it touches, and the other nets keep their routed wires and extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set inputs [dict create \
  func  {odb 5_route_base.odb sdc 5_route_base.sdc out 5_eco_func touched {}} \
  shift {odb 5_eco_func.odb sdc 5_route_shift.sdc out 5_eco_placed touched 5_eco_func.touched}]
set flow_dir [file dirname [file normalize [info script]]]
if {![dict exists $inputs $round]} {
  utl::error FLW 910 "ECO_ROUND must be func or shift, not '$round'"
}
set in [dict get $inputs $round]
load_design [dict get $in odb] [dict get $in sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
# Fill cells leave before any parasitics are set, since removing them after would leave the estimator with changed nets (EST-0104)
remove_fillers

# Nets whose wires an earlier round removed
set touched [dict create]
if {[dict get $in touched] ne ""} {
  set fh [open $::env(RESULTS_DIR)/[dict get $in touched]]
  foreach name [split [string trim [read $fh]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 911 "net $name of the earlier round's list is not in the database"
    }
    dict set touched $name $net
  }
  close $fh
}
puts "\[eco\] [dict size $touched] nets without wires from earlier rounds"

# Parasitics
# Nets that the rounds leave alone keep their extracted wires, with the capacitance scaled as sign-off scales it (1.12
# at the slow corner, 0.88 at the fast one). Unscaled, the flow read setup 0.7 ns better than sign-off.
# A net that the repair creates or changes is estimated from placement at 1.25 times the platform's capacitance at the
# slow corner: its 1.12 on top of the 10 to 13% by which the estimate reads light on nets over 64 fF. The estimates
# go into the SPEF that the view reads (gouda_view), scaled per corner with the rest.
set wire_scale 1.25
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $wire_scale}]

# Record every cell and net before the edits
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [llength [$net getITerms]]
}



# Legalize the new and changed cells with every other cell locked, then drop the wires of every net whose pins were
# added, resized or moved. Returns the number of cells that differ from the round's input.
proc gouda_commit {} {
  global block before_cells before_nets touched
  # Only new and resized cells move: the rest are locked while they are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    set unchanged [expr {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now}]
    if {$unchanged && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement} message]} {
    # With its neighbours locked, a grown cell found no site. Legalize again with every cell free.
    puts "\[eco\] legalization with unchanged cells locked failed: $message"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drop the wires of every net whose pins were added, resized or moved
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  # A net that is gone or has fewer than two pins has nothing left to route or estimate. An undone buffer can leave
  # either: remove_buffers keeps one of the buffer's two nets and deletes the other, and the database reuses a
  # deleted net's object, so each listed name is looked up again. A net left with a load and no driver is a floating
  # input and stops the round.
  set removed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset touched $name
      incr removed
      continue
    }
    dict set touched $name $net
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          utl::error FLW 916 "net $name has one pin, the input [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict unset touched $name
      incr removed
    }
  }
  puts "\[eco\] $changed_cells cells new, resized or moved; $destroyed wires removed; [dict size $touched] nets to route in all rounds so far ($removed gone or left with fewer than two pins)"
  return $changed_cells
}

# Set the timing view of the extracted wires
# repair_timing estimates every net from placement again as it starts, which hides nearly all of the hold TNS that
# the SPEF shows in mode shift. Edits are therefore judged in this view: the routed database's SPEF without the nets
# touched so far, with the placement estimate of each touched net in their place, scaled as at sign-off.
# insert_buffer keeps it. The timer drops every parasitic of a corner, estimates too, as it reads that corner's SPEF,
# so the estimates have to be in the file: a touched net left out of it is timed with no wire at all.
proc gouda_view {} {
  global touched in flow_dir wire_scale
  set base $::env(RESULTS_DIR)/[dict get $in out]_view
  set fh [open $base.touched w]
  foreach name [lsort [dict keys $touched]] {
    puts $fh $name
  }
  close $fh
  # The estimate is written at the nominal capacitance of the slow corner's scale, which the SPEF's scaling restores
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $wire_scale / $::env(ECO_CAP_SLOW)}]
  estimate_parasitics -placement -spef_file ${base}_estimate.spef
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $wire_scale}]
  # Every round reads the routed database's SPEF, since the list holds the nets of all rounds so far
  if {[catch {exec python3 $flow_dir/spef_drop.py $::env(RESULTS_DIR)/5_route_base.spef $base.touched $base.spef \
         ${base}_estimate_slow.spef} message]} {
    # Name the pins of each net that the message lists, then stop
    foreach name [regexp -all -inline {'[^']+'} $message] {
      set net [[ord::get_db_block] findNet [string trim $name ']]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          puts "\[eco\] [$net getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getIoType]"
        }
      }
    }
    utl::error FLW 917 "the view's SPEF was not written: $message"
  }
  puts $message
  exec python3 $flow_dir/spef_scale.py $base.spef ${base}_slow.spef $::env(ECO_CAP_SLOW)
  exec python3 $flow_dir/spef_scale.py $base.spef ${base}_fast.spef $::env(ECO_CAP_FAST)
  foreach corner {slow fast} {
    read_spef -corner $corner ${base}_$corner.spef
  }
}

gouda_view
puts "\[eco\] $round round, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# The edits of the round (the procedures above legalize and judge them)
if {$round eq "func"} {
  # Resize, buffer, then skew the window close, and legalize; last, skew any register still short
  # The parasitics are set again between the two kinds of edit. Edited nets are judged on their placement estimate,
  # which can read lighter than sign-off's extraction after the reroute, so cells are edited up to 0.3 ns of setup
  # slack. Useful skew keeps the 0.1 ns aim and is capped as in the clock tree. A larger cell or a new buffer goes only
  # into free sites within 10 um (flow/eco_setup.tcl); the edits are judged again once legalized, and repeated, up to
  # three passes, while setup is short of the aim.
  source $flow_dir/eco_setup.tcl
  source $flow_dir/skew.tcl
  source $flow_dir/eco_skew.tcl
  set setup_target 0.3
  set skew_target 0.1
  # Chains of rebuffer cells that the main flow's setup repair strung between two cells of one lane (38 cells over
  # 130 um in run full-17, about 4 ns, on lane 0's record sender to the loop filter) go first; the nets they leave are
  # touched and timed on their estimate.
  foreach net [gouda::eco_strip_chains 8] {
    dict set touched [$net getName] $net
  }
  gouda_view
  puts [format {[eco] after the chains: setup %.3f ns, TNS %.3f ns, hold %.3f ns} \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set kept [gouda::eco_setup_repair size $setup_target 3]
    gouda_view
    incr kept [gouda::eco_setup_repair buffer $setup_target 2]
    if {$pass == 1} {
      incr kept [gouda::skew_window_close $skew_target 0.15 1.15 0.05]
    }
    gouda_commit
    gouda_view
    puts [format {[eco] setup pass %d: %d edits, then legalized: setup %.3f ns, TNS %.3f ns, hold %.3f ns} $pass $kept \
      [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    if {$kept == 0 || [sta::worst_slack -max] >= $setup_target} {
      break
    }
  }
  # Useful skew on any register still short of the skew aim, where the paths that it launches have the slack: in run
  # full-18 sizing and buffering left lane 1's record sender to the loop filter word 0.2 ns short, with its capture
  # clock 0.27 ns earlier than its launch clock.
  if {[sta::worst_slack -max] < $skew_target} {
    set skewed [gouda::eco_skew_endpoints $skew_target 0.15 1.15 0.05]
    if {$skewed > 0} {
      gouda_commit
      gouda_view
    }
    puts [format {[eco] endpoint skew: %d cells, legalized where any: setup %.3f ns, TNS %.3f ns, hold %.3f ns} $skewed \
      [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  }
} else {
  # Hold only, and all of it in the view of the extracted wires below: repair_timing would judge it on the placement
  # estimate (see there).
}

gouda_commit
gouda_view
puts "\[eco\] $round round, after repair, in the view of the extracted wires"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Hold, in this view, by delay cells. A path from an input port gets one on the port's net, ahead of every load (the
# scan input and the scan enable in mode shift, the sample inputs in mode func); any other path gets one at its
# endpoint's pin. A cell goes in only where the setup slack through its pin stays above the margin with the delay
# added: in mode func as timed here, and in mode shift also the func round's slack at that pin (5_eco_func.slack),
# since that mode times the same D pins. An endpoint that fails the guard is left and reported.
set hold_margin 0.05
set setup_margin 0.2
set delay_bound [dict create sg13g2_dlygate4sd3_1 0.9 sg13g2_dlygate4sd1_1 0.5]
set func_slack [dict create]
if {$round eq "shift"} {
  set fh [open $::env(RESULTS_DIR)/5_eco_func.slack]
  foreach line [split [string trim [read $fh]] "\n"] {
    dict set func_slack [lindex $line 0] [lindex $line 1]
  }
  close $fh
  if {[dict size $func_slack] == 0} {
    utl::error FLW 912 "5_eco_func.slack lists no pin"
  }
}
proc gouda_cell_at {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
proc gouda_hold_cells {} {
  global round hold_margin setup_margin delay_bound func_slack
  set added 0
  set skipped [dict create]
  set limit 800
  while {[sta::worst_slack -min] < $hold_margin && $added < $limit} {
    set chosen ""
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max $hold_margin] {
      set end [get_property $path endpoint]
      if {![dict exists $skipped [get_full_name $end]]} {
        set chosen $path
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    set slack [get_property $chosen slack]
    set start [get_property $chosen startpoint]
    set endname [get_full_name $end]
    if {[get_property $start is_port]} {
      set cell sg13g2_dlygate4sd3_1
      set net ""
      foreach point [get_property $chosen points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set net [get_nets -of_objects $pin]
          break
        }
      }
      if {$net eq ""} {
        utl::error FLW 913 "no cell output on the path from [get_full_name $start] to $endname"
      }
      set guard_pin $pin
      set loc [gouda_cell_at [sta::sta_to_db_pin [lindex [get_pins -of_objects $net -filter "direction==input"] 0]]]
    } else {
      set cell sg13g2_dlygate4sd1_1
      set guard_pin $end
      set loc [gouda_cell_at [sta::sta_to_db_pin $end]]
    }
    set need [expr {$setup_margin + [dict get $delay_bound $cell]}]
    set here [get_property $guard_pin slack_max]
    set short [expr {$here ne "INF" && $here < $need}]
    if {[dict exists $func_slack $endname] && [dict get $func_slack $endname] < $need} {
      set short 1
      set here "$here (shift), [dict get $func_slack $endname] (func round)"
    }
    if {$short} {
      puts "\[eco\] hold [format %.3f $slack] ns at $endname left: setup slack $here ns, under $need ns"
      dict set skipped $endname 1
      continue
    }
    if {[get_property $start is_port]} {
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net $net -location $loc -buffer_name eco_hold_${round} -net_name eco_hold_${round}_net
      puts "\[eco\] hold [format %.3f $slack] ns at $endname from port [get_full_name $start]: $cell on [get_full_name $net]"
    } else {
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [list $end] -location $loc -buffer_name eco_hold_${round} -net_name eco_hold_${round}_net
      puts "\[eco\] hold [format %.3f $slack] ns at $endname from [get_full_name $start]: $cell at the pin"
    }
    incr added
  }
  puts "\[eco\] $added delay cells added, [dict size $skipped] endpoints left by the setup guard"
  return $added
}
# Legalization moves the new cells, so each pass is judged again once legalized, up to three passes
for {set pass 1} {$pass <= 3} {incr pass} {
  puts "\[eco\] hold pass $pass"
  if {[gouda_hold_cells] == 0} {
    break
  }
  gouda_commit
  gouda_view
  puts "\[eco\] after hold pass $pass: hold [format %.3f [sta::worst_slack -min]] ns, TNS [format %.3f [sta::total_negative_slack -min]] ns"
}
puts "\[eco\] $round round, final, in the view of the extracted wires"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "\[eco\] hold TNS [format %.3f [sta::total_negative_slack -min]] ns"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout

# Double width on every trunk
# A skew or delay cell on a register's clock pin makes its leaf net feed the tree, and so a trunk (flow/clock.tcl),
# without the clock tree's double-width rule (run full-17: 72 narrow trunk segments after the ECO). Each such net gets
# the rule here; every signal net is routed again after the ECO (flow/eco_reroute.tcl), and the main flow's taper step
# widens its pin stubs as it does the tree's.
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 915 "no clock_trunk rule in the routed database"
}
set new_trunks 0
foreach net [gouda::clock_trunks] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $rule
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
    incr new_trunks
  }
}
puts "\[eco\] $new_trunks clock nets that now feed the tree get the double-width rule"

set out [dict get $in out]
orfs_write_db $::env(RESULTS_DIR)/$out.odb
if {$round eq "func"} {
  orfs_write_sdc $::env(RESULTS_DIR)/$out.sdc
} else {
  # The database carries the flow's constraints on, not those of mode shift
  file copy -force $::env(RESULTS_DIR)/5_eco_func.sdc $::env(RESULTS_DIR)/$out.sdc
}
set fh [open $::env(RESULTS_DIR)/$out.touched w]
foreach name [lsort [dict keys $touched]] {
  puts $fh $name
}
close $fh
if {$round eq "func"} {
  # Setup slack in mode func at every register data pin below 3 ns, for the shift round's guard
  set fh [open $::env(RESULTS_DIR)/5_eco_func.slack w]
  set listed 0
  set pins 0
  foreach pin [all_registers -data_pins] {
    incr pins
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < 3.0} {
      puts $fh "[get_full_name $pin] [format %.4f $slack]"
      incr listed
    }
  }
  close $fh
  if {$pins == 0} {
    utl::error FLW 914 "no register data pin found"
  }
  puts "\[eco\] $listed of $pins register data pins have less than 3 ns of setup slack in mode func"
}
