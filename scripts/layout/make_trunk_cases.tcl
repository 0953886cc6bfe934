# Trunk-width test databases

source [file join [file dirname [info script]] common.tcl]
set ::layout::tag trunk-cases
::layout::require_env {ODB SDC GOOD BAD}
::layout::read_design $::env(ODB) $::env(SDC)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunks [::layout::clock_trunks {core_clk smp_clk spi_sck}]
if {[llength $trunks] == 0} {
  ::layout::stop "no trunk nets to rewrite"
}

# Make a rule at double the default width on every routing layer
set rule [odb::dbTechNonDefaultRule_create $block layout_test_double]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [expr {2 * [$layer getWidth]}]
    $layer_rule setSpacing [$layer getSpacing]
  }
}

# Use one decoder and one encoder for every wire, because deleting and making them again corrupts the heap
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]

# Read a wire into a list of steps
# Patches (RECT) are dropped, because the checks read only path segments and the test databases are never routed again.
proc read_wire {wire} {
  global decoder
  set steps {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } $odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      }
  }
  return $steps
}

# Write the steps back with the rule on every path, except the path numbered single
# A via moves the path to another layer, so the rule of that layer is taken up at the next path that starts there.
proc write_wire {wire steps rule single} {
  global encoder
  $encoder begin $wire
  array set junctions {}
  set path_number -1
  set layer NULL
  foreach step $steps {
    set kind [lindex $step 0]
    if {$kind in {path junction short virtual}} {
      incr path_number
      set layer [lindex $step end-1]
      set type [lindex $step end]
      set layer_rule [expr {$path_number == $single ? "" : [$rule getLayerRule $layer]}]
    }
    switch -- $kind {
      path {
        if {$layer_rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $layer_rule
        }
      }
      junction {
        set from $junctions([lindex $step 1])
        if {$layer_rule eq ""} {
          $encoder newPath $from $type
        } else {
          $encoder newPath $from $type $layer_rule
        }
      }
      short {
        set from $junctions([lindex $step 1])
        if {$layer_rule eq ""} {
          $encoder newPathShort $from $layer $type
        } else {
          $encoder newPathShort $from $layer $type $layer_rule
        }
      }
      virtual {
        set from $junctions([lindex $step 1])
        if {$layer_rule eq ""} {
          $encoder newPathVirtualWire $from $layer $type
        } else {
          $encoder newPathVirtualWire $from $layer $type $layer_rule
        }
      }
      point {
        lassign $step - old x y
        set junctions($old) [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $step - old x y extension
        set junctions($old) [$encoder addPoint $x $y $extension]
      }
      via {
        set junctions([lindex $step 1]) [$encoder addVia [lindex $step 2]]
      }
      tech_via {
        set junctions([lindex $step 1]) [$encoder addTechVia [lindex $step 2]]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  $encoder end
}

# Write the good case with every trunk path on the rule
set wires {}
foreach {name port} $trunks {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    ::layout::stop "trunk net $name has no wire"
  }
  set steps [read_wire $wire]
  lappend wires $net $steps
  write_wire $wire $steps $rule -1
  $net setNonDefaultRule $rule
}
::layout::say "rewrote [expr {[llength $wires] / 2}] trunk nets at double width"
odb::write_db [ord::get_db] $::env(GOOD)
::layout::say "wrote $::env(GOOD)"

# Write the bad case with one core_clk trunk path at default width
# Take the longest path, so that it runs far from any pin and can't pass as a pin taper.
set target ""
set longest 0
foreach {net steps} $wires {
  if {[dict get $trunks [$net getName]] ne "core_clk"} {
    continue
  }
  set path_number -1
  set length 0
  set last ""
  foreach step [concat $steps {{path}}] {
    set kind [lindex $step 0]
    if {$kind in {path junction short virtual}} {
      if {$path_number >= 0 && $length > $longest} {
        set longest $length
        set target [list $net $steps $path_number]
      }
      incr path_number
      set length 0
      set last ""
    } elseif {$kind in {point point_ext}} {
      lassign $step - - x y
      if {$last ne ""} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
}
if {$target eq ""} {
  ::layout::stop "no core_clk trunk path with wire to narrow"
}
lassign $target net steps path_number
write_wire [$net getWire] $steps $rule $path_number
::layout::say [format "narrowed path %d of %s (%.1f um) to the default width" $path_number [$net getName] [::layout::microns $longest]]
odb::write_db [ord::get_db] $::env(BAD)
::layout::say "wrote $::env(BAD)"
set channel [open $::env(BAD).net w]
puts $channel [$net getName]
close $channel
