# Gouda-TRK SRAM pin buffers

# Buffer SRAM pins whose nets reach far
# An SRAM's signal pins accept edges of 0.595 ns at most and its outputs 64 fF, against 2.5 ns for the standard cells.
# The context memories are 785 um wide with all their pins on one edge, so a net whose other end lies beyond the macro
# is routed around its end, while the placement estimate draws it straight across (0.727 ns extracted against 0.147 ns
# estimated at one BIST write enable). A buffer beside each such pin leaves the long wire to a standard cell, whose
# limits it meets, and the SRAM pin a stub of a few microns.
#
# gouda::buffer_sram_pins reach ?apply?
#   For every pin of a block (macro) instance on a signal net that is not a clock net: an input whose driver lies more
#   than reach um away (Manhattan, pin to pin) gets a buffer that drives that pin alone; an output with any load more
#   than reach um away gets a buffer that drives all its loads. Each buffer is placed just outside the macro's 10 um halo,
#   in line with its pin, for the legalizer to settle. They are not held with set_dont_touch, since repair_design then
#   stops where it would buffer the long wire ahead of one (RSZ-3006); gouda::count_sram_buffers tells how many timing
#   repair has left. With apply 0 it only counts. It returns {inputs outputs} and prints each pin it buffers.

namespace eval ::gouda {
  variable sram_input_buffer  sg13g2_buf_2
  variable sram_output_buffer sg13g2_buf_4
}

proc ::gouda::pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc ::gouda::bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The site just outside the macro's halo, in line with the pin, on the side of the edge that holds the pin
proc ::gouda::beside_pin {inst px py} {
  set box [$inst getBBox]
  # One micron beyond the halo of 10 um that the floorplan cuts the rows to (MACRO_PLACE_HALO, which the clock-tree
  # stage's environment does not carry)
  set gap [gouda::dbu 11.0]
  if {$py - [$box yMin] <= [$box yMax] - $py} {
    set y [expr {[$box yMin] - $gap - [gouda::dbu 3.78]}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  return [list [gouda::microns $px] [gouda::microns $y]]
}

proc ::gouda::buffer_sram_pins {reach {apply 1}} {
  variable sram_input_buffer
  variable sram_output_buffer
  set block [ord::get_db_block]
  set limit [gouda::dbu $reach]
  set inputs 0
  set outputs 0
  set work {}
  foreach inst [lsort -command ::gouda::compare_names [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [gouda::is_clock_net $net]} {
        continue
      }
      lassign [gouda::pin_xy $iterm] px py
      set far 0
      if {[$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lassign [gouda::pin_xy $other] ox oy
            set far [expr {max($far, abs($ox - $px) + abs($oy - $py))}]
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [gouda::bterm_xy $bterm] ox oy
          set far [expr {max($far, abs($ox - $px) + abs($oy - $py))}]
        }
        if {$far > $limit} {
          lappend work [list input $inst $iterm $net $px $py $far]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lassign [gouda::pin_xy $other] ox oy
            set far [expr {max($far, abs($ox - $px) + abs($oy - $py))}]
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [gouda::bterm_xy $bterm] ox oy
          set far [expr {max($far, abs($ox - $px) + abs($oy - $py))}]
        }
        if {$far > $limit} {
          lappend work [list output $inst $iterm $net $px $py $far]
        }
      }
    }
  }
  set count 0
  foreach item $work {
    lassign $item kind inst iterm net px py far
    set pin [$iterm getName /]
    puts [format {[sram] %-6s %-70s %7.1f um} $kind $pin [gouda::microns $far]]
    if {$kind eq "input"} {
      incr inputs
    } else {
      incr outputs
    }
    if {!$apply} {
      continue
    }
    set location [gouda::beside_pin $inst $px $py]
    if {$kind eq "input"} {
      set buffer [insert_buffer -buffer_cell $sram_input_buffer -load_pins [get_pins $pin] \
                    -location $location -buffer_name sram_pin_buf]
    } else {
      set buffer [insert_buffer -buffer_cell $sram_output_buffer -net [get_nets -of_objects [get_pins $pin]] \
                    -location $location -buffer_name sram_pin_buf]
    }
    incr count
  }
  puts "\[sram\] $inputs input and $outputs output pins reach beyond $reach um; $count buffers inserted"
  return [list $inputs $outputs]
}

proc ::gouda::count_sram_buffers {stage} {
  # The names carry their module's path (u_core/.../sram_pin_buf9485), so the pattern needs the leading wildcard
  set count [llength [get_cells -quiet -hierarchical *sram_pin_buf*]]
  puts "\[$stage\] $count SRAM pin buffers in place"
  return $count
}
