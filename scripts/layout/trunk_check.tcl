# Clock trunk width

source [file join [file dirname [info script]] common.tcl]
set ::layout::tag trunk
::layout::require_env {ODB SDC REPORT}
set clock_ports {core_clk smp_clk spi_sck}

# Load the routed design with the functional constraints
::layout::read_design $::env(ODB) $::env(SDC)
set block [ord::get_db_block]

# Find the trunk nets of every tree
array set trunk [::layout::clock_trunks $clock_ports]

# Layer default widths, doubled
set tech [[ord::get_db] getTech]
array set required {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set required([$layer getName]) [expr {2 * [$layer getWidth]}]
  }
}

# Pin tapers
# The router drops a rule's width on the stub that reaches a cell pin, because a double-width wire can't land on it.
# A default-width segment whose ends both lie within one cell row (3.78 um) of a pin of its own net is counted as such a taper. Tapers still fail, since every segment must be at double width, but they are told apart from narrow runs elsewhere.
set taper_reach [expr {round(3.78 * [$block getDbUnitsPerMicron])}]

proc near_pin {pins x y} {
  global taper_reach
  foreach pin $pins {
    lassign $pin x1 y1 x2 y2
    if {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2) <= $taper_reach} {
      return 1
    }
  }
  return 0
}

# Measure every wire segment of every trunk net
# A segment's width is its extent across the direction between its two points, which the shape alone can't tell for a stub shorter than its width.
set report [open $::env(REPORT) w]
set narrowest {}
set longest_taper 0
array set nets_per_clock {}
array set segments_per_clock {}
array set narrow_per_clock {}
array set tapers_per_clock {}
set unrouted {}

# Use one iterator for every wire, because deleting and making them again corrupts the heap
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach name [lsort [array names trunk]] {
  set port $trunk($name)
  incr nets_per_clock($port)
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    puts $report "unrouted $name"
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    set start [$path cget -point]
    set x0 [$start getX]
    set y0 [$start getY]
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      set end [$shape cget -point]
      set x1 [$end getX]
      set y1 [$end getY]
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$y0 == $y1 && $x0 != $x1} {
          set width [$box getDY]
        } elseif {$x0 == $x1 && $y0 != $y1} {
          set width [$box getDX]
        } else {
          set width [expr {min([$box getDX], [$box getDY])}]
        }
        incr segments_per_clock($port)
        set location [format "%.3f %.3f %.3f %.3f" [::layout::microns $x0] [::layout::microns $y0] [::layout::microns $x1] [::layout::microns $y1]]
        if {$width < $required($layer)} {
          set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          if {[near_pin $pins $x0 $y0] && [near_pin $pins $x1 $y1]} {
            incr tapers_per_clock($port)
            set longest_taper [expr {max($longest_taper, $length)}]
            puts $report [format "taper %s %s %.3f %s" $name $layer [::layout::microns $width] $location]
          } else {
            incr narrow_per_clock($port)
            puts $report [format "narrow %s %s %.3f %s" $name $layer [::layout::microns $width] $location]
            set ratio [expr {double($width) / $required($layer)}]
            if {$narrowest eq "" || $ratio < [lindex $narrowest 0]} {
              set narrowest [list $ratio $name $layer $width $location]
            }
          }
        }
      }
      set x0 $x1
      set y0 $y1
    }
  }
}
close $report

# Counts and verdicts per clock
foreach port $clock_ports {
  foreach counter {nets_per_clock segments_per_clock narrow_per_clock tapers_per_clock} {
    if {![info exists ${counter}($port)]} {
      set ${counter}($port) 0
    }
  }
  set nets $nets_per_clock($port)
  set segments $segments_per_clock($port)
  set narrow $narrow_per_clock($port)
  set tapers $tapers_per_clock($port)
  if {$nets == 0 || $segments == 0} {
    ::layout::verdict "$port trunk" 0 "$nets trunk nets with $segments wire segments, so nothing could be measured"
    continue
  }
  ::layout::verdict "$port trunk" [expr {$narrow == 0 && $tapers == 0}] \
    "$nets trunk nets, $segments wire segments, [expr {$segments - $narrow - $tapers}] at double width or more, $tapers narrower as pin tapers, $narrow narrower elsewhere"
}
::layout::verdict "routed trunks" [expr {[llength $unrouted] == 0}] "[llength $unrouted] trunk nets without wires[::layout::first_names $unrouted]"
::layout::say [format "longest pin taper: %.3f um (a taper has both ends within %.2f um of a pin of its net)" [::layout::microns $longest_taper] [::layout::microns $taper_reach]]
if {$narrowest ne ""} {
  lassign $narrowest ratio name layer width location
  ::layout::say [format "narrowest segment away from pins: %s on %s, %.3f um against %.3f um required, from %s um" \
    $name $layer [::layout::microns $width] [::layout::microns $required($layer)] $location]
}
::layout::say "narrow segments and pin tapers are listed in $::env(REPORT)"
::layout::finish "trunk-width check"
