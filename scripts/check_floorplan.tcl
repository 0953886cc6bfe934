# Floorplan targets on the placed design

set results $::env(RESULTS_DIR)
set settings_file $::env(FLOW_CONFIG)
set failures 0

# Listed misses: items that fail on this design for a reason written beside them (FLOORPLAN_MISSES, one
# 'item<TAB>reason' a line). A listed item that fails is reported as a miss and does not fail the check; a listed item
# that passes fails it, so that the list stays true.
array set listed {}
if {[info exists ::env(FLOORPLAN_MISSES)] && $::env(FLOORPLAN_MISSES) ne ""} {
  set channel [open $::env(FLOORPLAN_MISSES)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^([^#\t][^\t]*)\t(.+)$} $line -> item reason]} {
      set listed($item) $reason
    } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
      puts "\[check\] FAIL listed misses: unparsed line '$line' in $::env(FLOORPLAN_MISSES)"
      incr failures
    }
  }
  close $channel
}

proc verdict {name ok detail} {
  global failures listed
  if {$ok && [info exists listed($name)]} {
    puts "\[check\] PASS $name: $detail"
    puts "\[check\] FAIL listed misses: '$name' passes, remove it from the list"
    incr failures
  } elseif {$ok} {
    puts "\[check\] PASS $name: $detail"
  } elseif {[info exists listed($name)]} {
    puts "\[check\] MISS $name: $detail (listed: $listed($name))"
  } else {
    puts "\[check\] FAIL $name: $detail"
    incr failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Read the flow's settings
puts "\[check\] settings from $settings_file"
set channel [open $settings_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $channel
foreach name {FLOORPLAN_UTILIZATION KEEPOUT_FRACTION DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists setting($name)]} {
    verdict "settings" 0 "$name is missing"
    set setting($name) 0
  }
}

# Settings against the specification's targets
verdict "utilization setting" [near $setting(FLOORPLAN_UTILIZATION) 53 0.01] "FLOORPLAN_UTILIZATION = $setting(FLOORPLAN_UTILIZATION), target 53"
verdict "keep-out setting" [near $setting(KEEPOUT_FRACTION) 0.2 0.0001] "KEEPOUT_FRACTION = $setting(KEEPOUT_FRACTION), target a fifth of the core width"
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict "routing layers" [expr {$setting(MAX_ROUTING_LAYER) eq "Metal5" && $setting(MIN_ROUTING_LAYER) in $signal_layers}] \
  "signals on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), target up to Metal5"
lassign $setting(CORE_AREA) x1 y1 x2 y2
verdict "square core setting" [near [expr {$x2 - $x1}] [expr {$y2 - $y1}] 3.78] \
  [format "%.2f by %.2f um" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]

# Placed design
read_db $results/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign $setting(DIE_AREA) dx1 dy1 dx2 dy2
verdict "die" [expr {[near [microns [$die xMax]] $dx2 0.01] && [near [microns [$die yMax]] $dy2 0.01]}] \
  [format "%.2f by %.2f um" [microns [$die dx]] [microns [$die dy]]]
verdict "core" [expr {[near [microns [$core xMin]] $x1 0.01] && [near [microns [$core yMin]] $y1 0.01] && [near [microns [$core xMax]] $x2 0.01] && [near [microns [$core yMax]] $y2 0.01]}] \
  [format "%.2f %.2f %.2f %.2f um" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# Utilization: cells and macros over the core, at the start of placement and after it
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $results/2_floorplan.odb
set start [utilization [[$start_db getChip] getBlock]]
verdict "start utilization" [near $start $setting(FLOORPLAN_UTILIZATION) 2.0] \
  [format "%.1f%% after synthesis and scan replacement, target %s%% within 2 points" $start $setting(FLOORPLAN_UTILIZATION)]
puts [format "\[check\] placed utilization %.1f%%" [utilization $block]]

# Keep-out: hard placement blockage at the northeast corner, and an obstruction on every signal layer that leaves at most 1 um of its west and south edges to the rails
set side [expr {$setting(KEEPOUT_FRACTION) * [microns [$core dx]]}]
set keepout NULL
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set keepout $box
  }
}
if {$keepout eq "NULL"} {
  verdict "keep-out" 0 "no hard placement blockage at the northeast corner of the core"
} else {
  verdict "keep-out" [expr {[near [microns [$keepout getDX]] $side 3.78] && [near [microns [$keepout getDY]] $side 3.78]}] \
    [format "%.2f by %.2f um at the northeast corner, target %.2f um" [microns [$keepout getDX]] [microns [$keepout getDY]] $side]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] + 1000 && [$box yMin] <= [$keepout yMin] + 1000 && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open {}
  foreach layer $signal_layers {
    if {$layer ni $blocked} {
      lappend open $layer
    }
  }
  verdict "keep-out routing" [expr {[llength $open] == 0}] "obstructions on [lsort -unique $blocked], none missing on [expr {[llength $open] ? $open : {no signal layer}}]"
  set intruders {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad] && [$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      lappend intruders [$row getName]
    }
  }
  verdict "keep-out contents" [expr {[llength $intruders] == 0}] "[llength $intruders] cells or rows inside [lrange $intruders 0 4]"
}

# Pads: side of each port's pad, counts per side, sample pads on the south half of the west side
set die_x [microns [$die dx]]
set die_y [microns [$die dy]]
proc pad_side {inst} {
  global die_x die_y
  set box [$inst getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  set distances [list [list west $x] [list east [expr {$die_x - $x}]] [list south $y] [list north [expr {$die_y - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}
set port_sides {
  smp_* west spi_* east irq east tmark east rst_n east
  core_clk north scan_out* north scan_in* south scan_en south test_mode south
}
set wrong {}
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pad NULL
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set name [$bterm getName]
  set expected none
  foreach {pattern side} $port_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  incr ports
  if {$pad eq "NULL"} {
    lappend wrong "$name has no pad"
  } elseif {[pad_side $pad] ne $expected} {
    lappend wrong "$name on [pad_side $pad], target $expected"
  } elseif {[string match smp_* $name] && [microns [[$pad getBBox] yMax]] > $die_y / 2} {
    lappend wrong "$name above the middle of the west side"
  }
}
verdict "pin sides" [expr {[llength $wrong] == 0 && $ports == 31}] "$ports signal ports [lrange $wrong 0 5]"

array set count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set side [pad_side $inst]
  incr count($side)
  incr count($side,$master)
}
foreach {side pads core_pairs} {west 13 1 east 11 1 north 11 1 south 14 2} {
  set ok [expr {[info exists count($side)] && $count($side) == $pads}]
  foreach {master number} [list sg13g2_IOPadVdd $core_pairs sg13g2_IOPadVss $core_pairs sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1] {
    if {![info exists count($side,$master)] || $count($side,$master) != $number} {
      set ok 0
    }
  }
  verdict "pads $side" $ok "[expr {[info exists count($side)] ? $count($side) : 0}] pads, target $pads with $core_pairs core supply pairs and one I/O pair"
}

# Macros: R0 or MX, pins facing their logic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set orient [$inst getOrient]
    verdict "macro [$inst getName]" [expr {$orient in {R0 MX} && [$inst isFixed]}] "$orient, [$inst getPlacementStatus]"
  }
}
proc macros_of {master} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] yMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Stacked pairs: the lower one faces north, the upper one south, across a channel
proc facing_pair {name master low high} {
  set pair [macros_of $master]
  if {[llength $pair] != 2} {
    verdict $name 0 "[llength $pair] macros of $master"
    return
  }
  lassign $pair lower upper
  set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  verdict $name [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && $gap >= $low && $gap <= $high}] \
    [format "%s below %s, channel %.1f um" [$lower getOrient] [$upper getOrient] $gap]
}
facing_pair "sample buffers" RM_IHPSG13_2P_256x32_c2_bm_bist 60 100
facing_pair "page memories" RM_IHPSG13_1P_256x32_c2_bm_bist 60 100
set buffers [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $buffers]} {
  set box [[lindex $buffers 0] getBBox]
  verdict "sample buffers corner" [expr {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]}] "at the southwest corner of the core"
}

# Lanes: a fenced slab each, with its context memory on the south edge from the west, pins north
set contexts [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
foreach context $contexts {
  set lane -1
  regexp {g_lane\\?\[(\d+)\\?\]} [$context getName] -> lane
  set region [$block findRegion lane_$lane]
  if {$region eq "NULL"} {
    verdict "lane $lane" 0 "no region lane_$lane"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set memory [$context getBBox]
  verdict "lane $lane memory" [expr {[$context getOrient] eq "MX" && [$memory xMin] == [$box xMin] && [$memory yMin] == [$box yMin]}] \
    "[$context getOrient] at the southwest corner of the lane"
  set outside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set at [$inst getBBox]
      if {[$at xMin] < [$box xMin] || [$at yMin] < [$box yMin] || [$at xMax] > [$box xMax] || [$at yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  verdict "lane $lane cells" [expr {$members > 0 && $outside == 0}] "$members cells, $outside outside the lane"
}

# Scan chains: six, each from scan_in[i] through its pad to scan_out[i], balanced within one flop
set chain_count 6
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# Find synchronizer first stages by their register name (meta in sync_bit and reset_sync), not by their data source
# as the stitching does, so that a fault in that test cannot hide here
set first_stages {}
foreach flop $scan_flops {
  if {[regexp {(^|[/.])meta(\$|_reg|$)} [$flop getName]]} {
    lappend first_stages $flop
  }
}
verdict "synchronizer stages" [expr {[llength $first_stages] > 0}] "[llength $first_stages] first stages named meta"

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and scan output pads on a net, looking through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq_* $master]) || ($pin eq "c2p" && [string match scan_out* [pad_port $inst]])} {
      lappend sinks $iterm
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]} {
      lappend sinks {*}[scan_sinks [output_net $inst]]
    }
  }
  return $sinks
}

# Pad on the net of a port, and the port on the net of a pad
proc port_pad {bterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        return [$iterm getInst]
      }
    }
  }
  return NULL
}
proc pad_port {pad} {
  set net [[$pad findITerm pad] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    return none
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Trace each chain forward from its input pad
array set owner {}
array set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set name "scan chain $chain"
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    verdict $name 0 "no port scan_in\[$chain\]"
    continue
  }
  set pad [port_pad $bterm]
  if {$pad eq "NULL"} {
    verdict $name 0 "scan_in\[$chain\] has no pad"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set members {}
  set lockups 0
  set fault ""
  while {$fault eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      set fault "open after [llength $members] flops, net [expr {$net eq "NULL" ? "none" : [$net getName]}] reaches no scan input"
      break
    }
    if {[llength $sinks] > 1} {
      set fault "forks after [llength $members] flops, net [$net getName] reaches [llength $sinks] scan inputs"
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {[[$inst getMaster] isPad]} {
      set port [pad_port $inst]
      if {$port ne "scan_out\[$chain\]"} {
        set fault "ends at port $port through [$inst getName] after [llength $members] flops"
      }
      break
    }
    if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
      incr lockups
    } elseif {[info exists owner($inst)]} {
      set fault "reaches [$inst getName] again, first seen on chain $owner($inst)"
      break
    } else {
      set owner($inst) $chain
      lappend members $inst
    }
    set net [output_net $inst]
  }
  if {$fault eq ""} {
    set lengths($chain) [llength $members]
    set last [lindex $members end]
    if {$last eq ""} {
      set fault "holds no flop"
    } elseif {$last in $first_stages} {
      set fault "ends on synchronizer first stage [$last getName]"
    }
  }
  if {$fault ne ""} {
    verdict $name 0 $fault
  } else {
    verdict $name 1 "[llength $members] flops and $lockups lockup [expr {$lockups == 1 ? "latch" : "latches"}] from scan_in\[$chain\] to scan_out\[$chain\], last [$last getName]"
  }
}

# Lengths of the traced chains within one flop of each other
set traced [lmap chain [lsort -integer [array names lengths]] {set lengths($chain)}]
if {[llength $traced] < 2} {
  verdict "scan balance" 0 "[llength $traced] chains traced to their ends"
} else {
  set spread [expr {[tcl::mathfunc::max {*}$traced] - [tcl::mathfunc::min {*}$traced]}]
  verdict "scan balance" [expr {$spread <= 1}] "lengths $traced over [llength $traced] traced chains, spread $spread flops, target at most 1"
}

# Every flop a scan flop, and every scan flop on a chain
set unchained {}
foreach flop $scan_flops {
  if {![info exists owner($flop)]} {
    lappend unchained [$flop getName]
  }
}
set plain {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
verdict "scan coverage" [expr {[llength $unchained] == 0 && [llength $plain] == 0}] \
  "[array size owner] of [llength $scan_flops] scan flops on a chain, [llength $plain] flops without scan[expr {[llength $unchained] ? ", on no chain: [join [lrange $unchained 0 2] {, }]" : ""}]"

if {$failures} {
  puts "\[check\] floorplan check failed: $failures items"
  exit 1
}
puts "\[check\] floorplan check passed"
