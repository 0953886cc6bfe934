# Core utilization

source [file join [file dirname [info script]] common.tcl]
set ::layout::tag utilization
::layout::require_env {ODB}
::layout::require_file $::env(ODB)
::layout::say "reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]

proc area {rect} {
  return [expr {[::layout::microns [$rect dx]] * [::layout::microns [$rect dy]]}]
}

# Sum cell areas by kind
# Filler cells are left out, since they fill every free site after routing.
set cells 0.0
set cell_count 0
set macros 0.0
set macro_count 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} {
    continue
  }
  set size [expr {[::layout::microns [$master getWidth]] * [::layout::microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
    incr macro_count
  } elseif {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]]} {
    incr fillers
  } else {
    set cells [expr {$cells + $size}]
    incr cell_count
  }
}

# Free area is what the rows cover, so macros, their halos and the keep-out are outside it
set core [area [$block getCoreArea]]
set rows 0.0
foreach row [$block getRows] {
  set rows [expr {$rows + [area [$row getBBox]]}]
}
if {$core <= 0 || $rows <= 0 || $cell_count == 0} {
  ::layout::stop "core area $core um2, row area $rows um2, $cell_count cells: nothing to measure"
}

::layout::say [format "core %.0f um2, rows %.0f um2" $core $rows]
::layout::say [format "standard cells %.0f um2 (%d cells, %d fillers left out), macros %.0f um2 (%d)" $cells $cell_count $fillers $macros $macro_count]
::layout::say [format "cells and macros over the core: %.1f%%" [expr {100.0 * ($cells + $macros) / $core}]]
::layout::say [format "cells over the free core area (rows): %.1f%%" [expr {100.0 * $cells / $rows}]]
::layout::say "the specification gives 53% at the start of placement and no target after it, so these figures carry no limit"
