# Gouda-TRK clock trunk pin tapers

# Find the trunk rule
# The detailed router leaves every segment of a rule net at the default width within three tracks of a cell pin, and
# this build has no switch to turn that off. Each such segment of a trunk is widened here to the clock_trunk rule
# wherever the metal added on either side stays 0.24 um from every other Metal2 shape (the LEF's spacing for wires of
# 0.39 um and wider). The rest keep their default width.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 940 "no clock_trunk rule in the database"
}
set ::gouda::taper_clearance [ord::microns_to_dbu 0.24]
set ::gouda::taper_cell [ord::microns_to_dbu 5.0]

# Read a wire's ops, with each path's layer, rule and points
proc ::gouda::wire_paths {wire} {
  set paths {}
  set path {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op [list \
      $odb::dbWireDecoder_PATH {
        if {$path ne ""} {
          lappend paths $path
        }
        set path [dict create layer [$decoder getLayer] type [$decoder getWireType] rule NULL items {}]
      } \
      $odb::dbWireDecoder_RULE {
        dict set path rule [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict lappend path items [list point $x $y {}]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        dict lappend path items [list point $x $y $extension]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict lappend path items [list techvia [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_VIA {
        dict lappend path items [list via [$decoder getVia]]
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        set offsets {}
        for {set k 0} {$k < 4} {incr k} {
          lappend offsets [$wire getData [expr {$index + $k}]]
        }
        dict lappend path items [list rect {*}$offsets]
      } \
      $odb::dbWireDecoder_ITERM {
        dict lappend path items [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        dict lappend path items [list bterm [$decoder getBTerm]]
      } \
      default {
        utl::error FLW 941 "[[$wire getNet] getName]: wire op $op is not handled"
      }]
  }
  if {$path ne ""} {
    lappend paths $path
  }
  return $paths
}

# Box of a wire segment on its path's width
proc ::gouda::segment_box {x1 y1 e1 x2 y2 e2 width} {
  set half [expr {$width / 2}]
  if {$y1 == $y2} {
    if {$x1 > $x2} {
      lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2
    }
    return [list [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]
  }
  if {$y1 > $y2} {
    lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2
  }
  return [list [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]
}

# Metal shapes of a wire, as {layer x1 y1 x2 y2}
proc ::gouda::wire_shapes {paths} {
  set shapes {}
  foreach path $paths {
    set layer [dict get $path layer]
    set width [$layer getWidth]
    if {[dict get $path rule] ne "NULL"} {
      set width [[dict get $path rule] getWidth]
    }
    set last {}
    foreach item [dict get $path items] {
      switch -- [lindex $item 0] {
        point {
          lassign $item - x y extension
          if {$extension eq ""} {
            set extension [expr {$width / 2}]
          }
          if {$last ne "" && ([lindex $last 0] != $x || [lindex $last 1] != $y)} {
            lassign $last x0 y0 e0
            lappend shapes [list [$layer getName] {*}[gouda::segment_box $x0 $y0 $e0 $x $y $extension $width]]
          }
          set last [list $x $y $extension]
        }
        techvia -
        via {
          lassign $last x y
          set via [lindex $item 1]
          foreach box [$via getBoxes] {
            set cut [$box getTechLayer]
            if {$cut ne "NULL" && [$cut getType] eq "ROUTING"} {
              lappend shapes [list [$cut getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
          if {[[$via getBottomLayer] getName] eq [$layer getName]} {
            set layer [$via getTopLayer]
          } else {
            set layer [$via getBottomLayer]
          }
          set width [$layer getWidth]
          set last [list $x $y [expr {$width / 2}]]
        }
        rect {
          lassign $item - dx1 dy1 dx2 dy2
          lassign $last x y
          lappend shapes [list [$layer getName] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
            [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
        }
      }
    }
  }
  return $shapes
}

# Grid cells that a box grown by the clearance covers
proc ::gouda::grid_cells {layer x1 y1 x2 y2} {
  variable taper_clearance
  variable taper_cell
  set cells {}
  for {set gx [expr {($x1 - $taper_clearance) / $taper_cell}]} {$gx <= ($x2 + $taper_clearance) / $taper_cell} {incr gx} {
    for {set gy [expr {($y1 - $taper_clearance) / $taper_cell}]} {$gy <= ($y2 + $taper_clearance) / $taper_cell} {incr gy} {
      lappend cells "$layer,$gx,$gy"
    }
  }
  return $cells
}

proc ::gouda::box_gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0)}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# Distance from a box to the metal that widening adds to a segment
proc ::gouda::added_gap {box candidate} {
  lassign [dict get $candidate narrow] nx1 ny1 nx2 ny2
  lassign [dict get $candidate wide] wx1 wy1 wx2 wy2
  if {[dict get $candidate vertical]} {
    set added [list [list $wx1 $wy1 $nx1 $wy2] [list $nx2 $wy1 $wx2 $wy2]]
    if {$wy1 < $ny1} {
      lappend added [list $nx1 $wy1 $nx2 $ny1]
    }
    if {$wy2 > $ny2} {
      lappend added [list $nx1 $ny2 $nx2 $wy2]
    }
  } else {
    set added [list [list $wx1 $wy1 $wx2 $ny1] [list $wx1 $ny2 $wx2 $wy2]]
    if {$wx1 < $nx1} {
      lappend added [list $wx1 $ny1 $nx1 $ny2]
    }
    if {$wx2 > $nx2} {
      lappend added [list $nx2 $ny1 $wx2 $ny2]
    }
  }
  return [tcl::mathfunc::min {*}[lmap piece $added {gouda::box_gap $box $piece}]]
}

# How far an end of a widened segment must grow to overlap a shape of its own net that lies just past it, or -1
proc ::gouda::end_reach {box candidate} {
  variable taper_clearance
  lassign $box bx1 by1 bx2 by2
  lassign [dict get $candidate wide] wx1 wy1 wx2 wy2
  if {[dict get $candidate vertical]} {
    if {$bx2 <= $wx1 || $bx1 >= $wx2} {
      return -1
    }
    set low [expr {$wy1 - $by2}]
    set high [expr {$by1 - $wy2}]
    set size [expr {$by2 - $by1}]
  } else {
    if {$by2 <= $wy1 || $by1 >= $wy2} {
      return -1
    }
    set low [expr {$wx1 - $bx2}]
    set high [expr {$bx1 - $wx2}]
    set size [expr {$bx2 - $bx1}]
  }
  # Reach into the shape by up to 0.05 um, so that the two merge
  set overlap [expr {min($size, [ord::microns_to_dbu 0.05])}]
  if {$high > 0 && $high < $taper_clearance} {
    return [list high [expr {$high + $overlap}]]
  }
  if {$low > 0 && $low < $taper_clearance} {
    return [list low [expr {$low + $overlap}]]
  }
  return -1
}

# Find the tapers of every trunk
set trunk_paths [dict create]
set candidates {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [gouda::wire_paths [$net getWire]]
  dict set trunk_paths [$net getName] $paths
  set index 0
  foreach path $paths {
    set layer [dict get $path layer]
    set layer_rule [$rule getLayerRule $layer]
    set items [dict get $path items]
    if {[dict get $path rule] eq "NULL" && $layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]
        && [llength $items] == 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "point"} {
      lassign [lindex $items 0] - x1 y1 e1
      lassign [lindex $items 1] - x2 y2 e2
      set half [expr {[$layer getWidth] / 2}]
      if {$e1 eq ""} {
        set e1 $half
      }
      if {$e2 eq ""} {
        set e2 $half
      }
      set narrow [gouda::segment_box $x1 $y1 $e1 $x2 $y2 $e2 [$layer getWidth]]
      set wide [gouda::segment_box $x1 $y1 $e1 $x2 $y2 $e2 [$layer_rule getWidth]]
      set vertical [expr {$x1 == $x2}]
      lassign $wide wx1 wy1 wx2 wy2
      set reach $::gouda::taper_clearance
      if {$vertical} {
        set caps [list [list $wx1 [expr {$wy1 - $reach}] $wx2 $wy1] [list $wx1 $wy2 $wx2 [expr {$wy2 + $reach}]]]
        set low_first [expr {$y1 < $y2}]
      } else {
        set caps [list [list [expr {$wx1 - $reach}] $wy1 $wx1 $wy2] [list $wx2 $wy1 [expr {$wx2 + $reach}] $wy2]]
        set low_first [expr {$x1 < $x2}]
      }
      lappend candidates [dict create net [$net getName] path $index layer [$layer getName] narrow $narrow wide $wide \
        extensions [list $e1 $e2] rule $layer_rule vertical $vertical caps $caps low_first $low_first]
    }
    incr index
  }
}
puts "\[taper\] [dict size $trunk_paths] trunk nets, [llength $candidates] segments at the default width"

# Index the candidates by grid cell
set grid [dict create]
set id 0
foreach candidate $candidates {
  lassign [dict get $candidate caps] low high
  set outline [list [lindex $low 0] [lindex $low 1] [lindex $high 2] [lindex $high 3]]
  foreach cell [gouda::grid_cells [dict get $candidate layer] {*}$outline] {
    dict lappend grid $cell $id
  }
  incr id
}
set blocked [dict create]
set reaches [dict create]
set cap_gaps [dict create]

# Test a shape of a net against the candidates near it
# The hook is sourced inside a proc, so the caller's tables are reached by upvar.
proc ::gouda::test_shape {owner layer box} {
  upvar 1 grid grid candidates candidates blocked blocked reaches reaches cap_gaps cap_gaps
  variable taper_clearance
  foreach cell [gouda::grid_cells $layer {*}$box] {
    if {![dict exists $grid $cell]} {
      continue
    }
    foreach id [dict get $grid $cell] {
      if {[dict exists $blocked $id]} {
        continue
      }
      set candidate [lindex $candidates $id]
      if {[dict get $candidate layer] ne $layer} {
        continue
      }
      set own [expr {$owner eq [dict get $candidate net]}]

      # Keep the space to other nets past either end, in case that end grows
      if {!$own} {
        foreach side {low high} cap [dict get $candidate caps] {
          set gap [gouda::box_gap $box $cap]
          if {![dict exists $cap_gaps $id $side] || $gap < [dict get $cap_gaps $id $side]} {
            dict set cap_gaps $id $side $gap
          }
        }
      }

      # Only the metal added on either side counts. A shape of the same net that it overlaps merges with it, and one
      # just past an end is reached by growing that end, since the step between them would leave a notch.
      set gap [gouda::added_gap $box $candidate]
      if {$gap >= $taper_clearance || ($gap == 0 && $own)} {
        continue
      }
      set reach -1
      if {$own} {
        set reach [gouda::end_reach $box $candidate]
      }
      if {$reach eq "-1" || [lindex $reach 1] > $taper_clearance} {
        dict set blocked $id $owner
      } else {
        lassign $reach side length
        if {![dict exists $reaches $id $side] || $length > [dict get $reaches $id $side]} {
          dict set reaches $id $side $length
        }
      }
    }
  }
}

# Check every other wire, patch and via
set layers [lsort -unique [lmap candidate $candidates {dict get $candidate layer}]]
set taper_boxes [dict create]
foreach candidate $candidates {
  dict lappend taper_boxes [dict get $candidate net] [dict get $candidate narrow]
}
set shape_count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    if {[dict exists $trunk_paths $name]} {
      set paths [dict get $trunk_paths $name]
    } else {
      set paths [gouda::wire_paths [$net getWire]]
    }
    foreach shape [gouda::wire_shapes $paths] {
      set layer [lindex $shape 0]
      if {$layer ni $layers} {
        continue
      }
      set box [lrange $shape 1 4]
      # The tapers themselves are tested against each other below
      if {[dict exists $taper_boxes $name] && $box in [dict get $taper_boxes $name]} {
        continue
      }
      gouda::test_shape $name $layer $box
      incr shape_count
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        # A supply via counts by its whole outline on each metal it joins
        foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          if {$layer in $layers} {
            gouda::test_shape $name $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] in $layers} {
        gouda::test_shape $name [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      incr shape_count
    }
  }
}

# Check pins and obstructions of the cells that have metal on those layers
set master_shapes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $master_shapes $master_name]} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $layers} {
            lappend shapes [list [$mterm getName] [$layer getName] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
          }
        }
      }
    }
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $layers} {
        lappend shapes [list "" [$layer getName] [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      }
    }
    dict set master_shapes $master_name $shapes
  }
  set shapes [dict get $master_shapes $master_name]
  if {[llength $shapes] == 0} {
    continue
  }
  set transform [$inst getTransform]
  foreach shape $shapes {
    lassign $shape terminal layer x1 y1 x2 y2
    set owner "[$inst getName]/obstruction"
    if {$terminal ne ""} {
      set iterm [$inst findITerm $terminal]
      set owner "[$inst getName]/$terminal"
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set owner [[$iterm getNet] getName]
      }
    }
    set corners {}
    foreach {x y} [list $x1 $y1 $x2 $y2] {
      set point [odb::Point]
      $point setX $x
      $point setY $y
      $transform apply $point
      lappend corners [$point x] [$point y]
    }
    lassign $corners ax ay bx by
    gouda::test_shape $owner $layer [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
  }
}
set own 0
dict for {id owner} $blocked {
  if {$owner eq [dict get [lindex $candidates $id] net]} {
    incr own
  }
}
puts "\[taper\] $shape_count wire shapes checked, [dict size $blocked] segments have no room ($own of them next to their own net)"

# Grow the ends that must reach a shape of their own net, where nothing else lies near
set grown 0
set stopped 0
dict for {id ends} $reaches {
  if {[dict exists $blocked $id]} {
    continue
  }
  set candidate [lindex $candidates $id]
  dict for {side length} $ends {
    if {[dict exists $cap_gaps $id $side] && [dict get $cap_gaps $id $side] < $::gouda::taper_clearance} {
      dict set blocked $id "past its $side end"
      break
    }
  }
  if {[dict exists $blocked $id]} {
    incr stopped
    continue
  }
  lassign [dict get $candidate wide] wx1 wy1 wx2 wy2
  lassign [dict get $candidate extensions] first second
  dict for {side length} $ends {
    if {[dict get $candidate vertical]} {
      if {$side eq "low"} {
        set wy1 [expr {$wy1 - $length}]
      } else {
        set wy2 [expr {$wy2 + $length}]
      }
    } elseif {$side eq "low"} {
      set wx1 [expr {$wx1 - $length}]
    } else {
      set wx2 [expr {$wx2 + $length}]
    }
    if {($side eq "low") == [dict get $candidate low_first]} {
      incr first $length
    } else {
      incr second $length
    }
  }
  dict set candidate wide [list $wx1 $wy1 $wx2 $wy2]
  dict set candidate extensions [list $first $second]
  lset candidates $id $candidate
  incr grown
}
puts "\[taper\] $grown segments grow an end to meet their own net, $stopped can't for another net past that end"

# Widen the tapers that are still clear one by one, each against those widened before it and the others as they are
set accepted [dict create]
set crowded 0
set id 0
foreach candidate $candidates {
  if {![dict exists $blocked $id]} {
    set clear 1
    set cells [gouda::grid_cells [dict get $candidate layer] {*}[dict get $candidate wide]]
    foreach other [lsort -unique -integer [concat {*}[lmap cell $cells {dict get $grid $cell}]]] {
      if {$other == $id} {
        continue
      }
      set neighbour [lindex $candidates $other]
      set box [dict get $neighbour narrow]
      if {[dict exists $accepted $other]} {
        set box [dict get $neighbour wide]
      }
      set gap [gouda::added_gap $box $candidate]
      if {$gap < $::gouda::taper_clearance && ($gap > 0 || [dict get $neighbour net] ne [dict get $candidate net])} {
        set clear 0
        incr crowded
        dict set blocked $id [dict get $neighbour net]
        break
      }
    }
    if {$clear} {
      dict set accepted $id 1
    }
  }
  incr id
}

puts "\[taper\] $crowded segments too close to a taper widened before them"

# Write the wires again with the clear segments on the rule
set widen [dict create]
set id 0
foreach candidate $candidates {
  if {![dict exists $blocked $id]} {
    dict set widen [dict get $candidate net] [dict get $candidate path] $candidate
  }
  incr id
}
foreach name [dict keys $widen] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  foreach path [dict get $trunk_paths $name] {
    set layer [dict get $path layer]
    set items [dict get $path items]
    if {[dict exists $widen $name $index]} {
      set candidate [dict get $widen $name $index]
      $encoder newPath $layer [dict get $path type] [dict get $candidate rule]
      foreach item $items extension [dict get $candidate extensions] {
        $encoder addPoint [lindex $item 1] [lindex $item 2] $extension
      }
    } else {
      if {[dict get $path rule] eq "NULL"} {
        $encoder newPath $layer [dict get $path type]
      } else {
        $encoder newPath $layer [dict get $path type] [dict get $path rule]
      }
      foreach item $items {
        switch -- [lindex $item 0] {
          point {
            if {[lindex $item 3] eq ""} {
              $encoder addPoint [lindex $item 1] [lindex $item 2]
            } else {
              $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]
            }
          }
          techvia {
            $encoder addTechVia [lindex $item 1]
          }
          via {
            $encoder addVia [lindex $item 1]
          }
          rect {
            $encoder addRect {*}[lrange $item 1 4]
          }
          iterm {
            $encoder addITerm [lindex $item 1]
          }
          bterm {
            $encoder addBTerm [lindex $item 1]
          }
        }
      }
    }
    incr index
  }
  $encoder end
}
set widened [expr {[llength $candidates] - [dict size $blocked]}]
puts "\[taper\] $widened segments widened to the clock_trunk rule on [dict size $widen] nets, [dict size $blocked] left at the default width"
