# Layout check helpers

namespace eval ::layout {
  variable failures 0
  variable tag check
  variable kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  variable srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}

proc ::layout::say {text} {
  variable tag
  puts "\[$tag\] $text"
  flush stdout
}

proc ::layout::verdict {name ok detail} {
  variable failures
  if {$ok} {
    say "PASS $name: $detail"
  } else {
    say "FAIL $name: $detail"
    incr failures
  }
}

# Stop at once when an input is missing, so that nothing is judged on part of the data
proc ::layout::stop {text} {
  say "FAIL $text"
  say "check could not run"
  exit 1
}

# A few names after a count, or nothing
proc ::layout::first_names {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return ": [join [lrange $names 0 4] ", "][expr {[llength $names] > 5 ? " and more" : ""}]"
}

proc ::layout::finish {what} {
  variable failures
  if {$failures} {
    say "$what failed: $failures items"
    exit 1
  }
  say "$what passed"
  exit 0
}

proc ::layout::require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "environment variable $name is not set"
    }
  }
}

proc ::layout::require_file {path} {
  if {![file readable $path]} {
    stop "missing file $path"
  }
}

proc ::layout::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the kit's Liberty views of one corner, pads and SRAMs included
proc ::layout::read_corner {corner} {
  variable kit
  variable srams
  switch -- $corner {
    slow {
      set cells sg13g2_stdcell_slow_1p08V_125C
      set pads sg13g2_io_slow_1p08V_3p0V_125C
      set memory slow_1p08V_125C
    }
    fast {
      set cells sg13g2_stdcell_fast_1p32V_m40C
      set pads sg13g2_io_fast_1p32V_3p6V_m40C
      set memory fast_1p32V_m55C
    }
    default {
      stop "unknown corner $corner"
    }
  }
  set files [list $kit/sg13g2_stdcell/lib/$cells.lib $kit/sg13g2_io/lib/$pads.lib]
  foreach macro $srams {
    lappend files $kit/sg13g2_sram/lib/${macro}_$memory.lib
  }
  foreach file $files {
    require_file $file
    read_liberty $file
  }
}

# Walk each clock tree from its port, and return {net port} for every trunk net
# A net is a trunk when one of its loads is a cell whose output carries a clock on (buffer, gate, mux or pad). Such cells are kept in ::layout::tree_cells.
# The walk follows only the port's own clock, so a clock mux hands the tree on to the clock that case analysis selects.
# Nets that touch a port join the bond pad to its pad cell and carry no routed wire, so they are left out.
proc ::layout::clock_trunks {ports} {
  set trunks {}
  array set tree {}
  foreach port $ports {
    set root [sta::find_pin $port]
    if {$root eq "NULL" || $root eq ""} {
      stop "no port $port"
    }
    set queue [list [[$root term] net]]
    set seen 0
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set db_net [sta::sta_to_db_net $net]
      set name [$db_net getName]
      if {[info exists tree($name)]} {
        continue
      }
      set tree($name) $port
      incr seen
      set drives_tree 0
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_load] || [$pin is_top_level_port]} {
          continue
        }
        set cell [$pin instance]
        set outputs [$cell pin_iterator]
        while {[$outputs has_next]} {
          set output [$outputs next]
          if {[$output is_driver] && [sta::is_clock $output] && [$output net] ne "NULL"} {
            set drives_tree 1
            set ::layout::tree_cells([get_full_name $cell]) [$cell liberty_cell]
            if {$port in [lmap clock [get_property $output clocks] {get_name $clock}]} {
              lappend queue [$output net]
            }
          }
        }
        $outputs finish
      }
      $pins finish
      if {$drives_tree && [llength [$db_net getBTerms]] == 0} {
        lappend trunks $name $port
      }
    }
    say "$port: $seen clock nets"
  }
  return $trunks
}

# Load a database with the functional constraints at the slow corner
proc ::layout::read_design {odb sdc} {
  require_file $odb
  require_file $sdc
  say "reading $odb"
  read_corner slow
  read_db $odb
  set ::clock_tree_built 1
  source $sdc
  sta::worst_slack_cmd max
}
