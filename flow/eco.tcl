# Gouda-TRK timing ECO on the routed database: the placement rounds, one a mode
#
# ECO_ROUND=func: tie cells beside their macro pins, slew and capacitance, setup and hold, under the flow's constraints (mode func with the scan enable free).
# ECO_ROUND=shift: hold only, under the constraints of mode shift, where every tree runs from the core clock pad. Mode func cuts hold between the clock domains, so these paths get no other repair.
# A round edits and legalizes cells and removes the wires of every net it touched; it routes nothing. Nets that it leaves alone keep the routed database's wires and their extracted parasitics.
# Routing follows in flow/eco_route.tcl, with every untouched net held as a fixed obstacle, since the detailed router writes every net it loads again and that rewrite left clock nets open (294 in run eco-1).
# Outputs: the placed database, its constraints and the list of nets whose wires were removed (one name a line), all rounds so far.

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set inputs [dict create \
  func  {odb 5_route_base.odb sdc 5_route_base.sdc spef 5_route_base.spef out 5_eco_func touched {}} \
  shift {odb 5_eco_func.odb sdc 5_route_shift.sdc spef 5_eco_func.spef out 5_eco_placed touched 5_eco_func.touched}]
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
# Nets that the round leaves alone keep their extracted wires, with the capacitance scaled as sign-off scales it: 1.12 at the slow corner, 0.88 at the fast one (flow/spef_scale.py).
# Unscaled, the flow read run eco-1 at -0.96 ns where sign-off read -1.68 ns; with sign-off's own SPEF in the same session it read -1.68 (trial cal).
# A net that the repair creates or changes is estimated from placement. The estimate matched the extracted wires at the median, and read 10 to 13% light on nets over 64 fF, with a tenth of those 1.5 to 2 times over it (run full-1).
# It is therefore taken 25% heavier than the platform's, about the slow corner's 1.12 on top of the 10 to 13%.
# The SPEF that a later round reads leaves out the nets of earlier rounds (flow/spef_drop.py), so those keep their estimate.
set wire_scale 1.25
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $wire_scale}]
estimate_parasitics -placement
set spef [file rootname [dict get $in spef]]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${spef}_$corner.spef
}
puts "\[eco\] $round round, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Record every cell and net before the edits
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [llength [$net getITerms]]
}


if {$round eq "func"} {
  # Move the tie cells of macro pins next to their pins
  # Each tie cell was placed with its lane and drives one SRAM pin over up to a millimetre of Metal2, which breaks the SRAM pin's slew limit.
  set moved_ties 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set box [$load getBBox]
          set macro [[$load getInst] getBBox]
          if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
            set y [expr {[$macro yMin] - [gouda::dbu 12]}]
          } else {
            set y [expr {[$macro yMax] + [gouda::dbu 12]}]
          }
          $inst setLocation [$box xMin] $y
          $inst setPlacementStatus PLACED
          incr moved_ties
          break
        }
      }
    }
  }
  puts "\[eco\] $moved_ties tie cells moved beside their macro pins"

  # Slew, capacitance and fanout, with the slow corner's extra capacitance as margin
  # Edges are held to 1 ns, an eighth of the period, inside this round. Without that, 573 outputs still switched slower at the slow corner after the round (run eco-1), most of them single-size cells such as sg13g2_a22oi_1 driving a millimetre from a lane to the loop filter, whose nets setup repair could not buffer (RSZ-0075). With it, the round read -0.03 ns of setup instead of -0.96 ns (trial eco-trial).
  set_max_transition 1.0 [current_design]
  repair_design -slew_margin 15 -cap_margin 15
  # Setup and recovery. The unchanged nets are timed as at sign-off; the margin stands for the estimate of the changed ones.
  repair_timing -setup -setup_margin 0.2 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
} else {
  # Hold only. This mode holds the sample and SPI clock pads at 0, so their trees are not clocks here, and slew repair is left to the func round.
  # Every placed cell is locked first: the hold repair legalizes as it goes, and without the locks it moved 134 cells of the func round's routed neighbourhood (trial eco-shift).
  set prelocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend prelocked $inst
    }
  }
  repair_timing -hold -hold_margin 0.05
  foreach inst $prelocked {
    $inst setPlacementStatus PLACED
  }
}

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
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
# A net that lost all its pins has nothing left to route
set removed 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    incr removed
  }
}
puts "\[eco\] $round round: $changed_cells cells new, resized or moved; $destroyed wires removed; [dict size $touched] nets to route in all rounds so far ($removed left without pins)"

puts "\[eco\] $round round, after repair, with the touched nets estimated"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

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
