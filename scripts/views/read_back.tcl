# Hand-off view read-back

foreach name {TECH_LEF VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "\[views\] FAIL environment variable $name is not set"
    exit 1
  }
}
set views $::env(VIEWS)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set files [list $::env(TECH_LEF) $views/gouda_trk.lef $views/gouda_trk.v]
foreach corner $corners {
  lappend files $views/gouda_trk_func_$corner.lib
}
foreach path $files {
  if {![file readable $path]} {
    puts "\[views\] FAIL missing view $path"
    exit 1
  }
}
set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "\[views\] PASS $name: $detail"
  } else {
    puts "\[views\] FAIL $name: $detail"
    incr failures
  }
}

# Read the abstract
read_lef $::env(TECH_LEF)
read_lef $views/gouda_trk.lef
set master [[ord::get_db] findMaster gouda_trk]
if {$master eq "NULL"} {
  puts "\[views\] FAIL no macro gouda_trk in $views/gouda_trk.lef"
  exit 1
}
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    dict set lef_pins [$term getName] [string tolower [$term getIoType]]
  }
}
verdict "abstract" [expr {[dict size $lef_pins] > 0 && [llength $supplies] > 0}] \
  [format "%s by %s um, %d signal pins, supply pins %s" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
  [dict size $lef_pins] [join [lsort $supplies] " "]]

# Read the top ports of the netlist
set netlist_pins {}
set channel [open $views/gouda_trk.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set netlist_pins $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set netlist_pins "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_)} $line]} {
    break
  }
}
close $channel
verdict "netlist ports" [expr {[lsort -stride 2 $netlist_pins] eq [lsort -stride 2 $lef_pins]}] \
  "[dict size $netlist_pins] ports of module gouda_trk against [dict size $lef_pins] abstract pins, names and directions"

# Read the timing models and hold their pins to the abstract's
foreach corner $corners {
  read_liberty $views/gouda_trk_func_$corner.lib
  set cell [get_lib_cells -quiet gouda_trk_func_$corner/gouda_trk]
  if {$cell eq ""} {
    verdict "model $corner" 0 "no cell gouda_trk in library gouda_trk_func_$corner"
    continue
  }
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend names [get_property $pin name]
  }
  set lib_pins {}
  foreach name $names {
    if {[string first "\[" $name] < 0 && [lsearch -glob $names "$name\\\[*"] >= 0} {
      continue
    }
    dict set lib_pins $name [get_property [get_lib_pins gouda_trk_func_$corner/gouda_trk/$name] direction]
  }
  set arcs [llength [$cell timing_arc_sets]]
  verdict "model $corner" [expr {[lsort -stride 2 $lib_pins] eq [lsort -stride 2 $lef_pins] && $arcs > 0}] \
    "[dict size $lib_pins] pins against the abstract's, names and directions; $arcs timing arcs"
}

# Link a board wrapper around the chip
set ports {}
set connections {}
set declared {}
foreach name [lsort [dict keys $lef_pins]] {
  set base [regsub {\[\d+\]$} $name ""]
  if {[dict exists $declared $base]} {
    continue
  }
  set bits [lmap one [dict keys $lef_pins] { expr {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]$" $one -> bit] ? $bit : [continue]} }]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  dict set declared $base 1
  lappend ports "  [dict get $lef_pins $name] $range$base"
  lappend connections "    .$base\($base\)"
}
set wrapper $views/read_back/gouda_trk_board.v
file mkdir [file dirname $wrapper]
set channel [open $wrapper w]
puts $channel "module gouda_trk_board (\n[join $ports ",\n"]\n);\n  gouda_trk u_chip (\n[join $connections ",\n"]\n  );\nendmodule"
close $channel
read_verilog $wrapper
link_design gouda_trk_board
set chip [get_cells u_chip]
set connected [llength [get_pins -of_objects $chip]]
verdict "board link" [expr {[get_property $chip ref_name] eq "gouda_trk" && $connected == [dict size $lef_pins]}] \
  "u_chip is a [get_property $chip ref_name] with $connected of [dict size $lef_pins] pins connected, macro [[[[ord::get_db_block] findInst u_chip] getMaster] getName] from the abstract"

# Time the board through the slow model
create_clock -name core_clk -period 8.145 [get_ports core_clk]
set_input_delay -clock core_clk 0 [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay -clock core_clk 0 [all_outputs]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

if {$failures} {
  puts "\[views\] read-back failed: $failures items"
  exit 1
}
puts "\[views\] read-back of abstract, models and netlist passed"
