# Gouda-TRK after the clock tree

# Read the SDC again and time the built tree
source $::env(SDC_FLOW_FILE)
set_propagated_clock [all_clocks]

# Scan inputs for hold against mode shift's clock path
# Chain 0 begins on a sample-domain register, clocked here through the sample tree (about 1.6 ns at the slow corner)
# but in mode shift from the core_clk pad through the sample clock multiplexer (about 2.6 ns). Taking 1.2 ns off its
# minimum input delay repairs hold against the later clock. Chains 1 to 5 begin on core-clock registers, whose clock
# path is the same in both modes, and an offset there would add delay cells that mode func's bound below fails.
set_input_delay -clock core_clk -min -1.2 [get_ports {scan_in[0]}]
# Mode func bounds the scan inputs like asynchronous inputs, one core clock period without clock latency (the SDC's
# section on scan pins). The flow's SDC times them against the clock instead, which allows the latency on top, so the
# bound is added here for the repairs; exceptions survive the SDC being read again below.
set_max_delay 8.145 -ignore_clock_latency -from [get_ports {scan_in[*]}]
estimate_parasitics -placement

# Registers far from the buffer that clocks them
# The builder leaves some registers on a trunk net, which feeds the next buffers of the tree, up to 400 um from the
# trunk's driver, and some on a net of its own, whose only other load is a balancing cell, up to 310 um away. The
# wire's edge at such a register broke sign-off's clock slew limit of 150 ps (254.76 ps at the typical corner at 300
# um on a trunk; 304.19 ps on the second kind, 241 to 307 um away). Each register more than trunk_um from the driver
# of its trunk, or more than other_um from the driver of any other clock net, gets a leaf buffer of the tree's own
# cell beside it, which also puts a trunk's register as deep in the tree as the registers around it. The legalizer
# below settles the buffers. Afterwards no register may lie further than that from the driver of its clock net.
# The second limit is wider, since leaf nets hold registers up to about 100 um from their buffer, and one buffer more
# on each of 75 of them, at 60 um, took the step's estimate from -0.67 ns to -1.08 ns of setup.
# trunks: a dict whose keys are the names of the trunk nets, taken before any buffer goes in, since a net that gets
# one becomes a trunk
proc ::gouda::far_clock_registers {trunks trunk_um other_um} {
  set far {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![gouda::is_clock_net $net]} {
      continue
    }
    set limit [gouda::dbu [expr {[dict exists $trunks [$net getName]] ? $trunk_um : $other_um}]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [gouda::pin_xy $driver] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lassign [gouda::pin_xy $iterm] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $limit} {
        lappend far [list $iterm $net $distance $x $y]
      }
    }
  }
  return $far
}

proc ::gouda::buffer_far_clock_registers {trunk_um other_um cell} {
  set trunks [dict create]
  foreach net [gouda::clock_trunks] {
    dict set trunks [$net getName] 1
  }
  set buffered 0
  foreach item [gouda::far_clock_registers $trunks $trunk_um $other_um] {
    lassign $item iterm net distance x y
    set pin [sta::find_pin [$iterm getName /]]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [gouda::microns $x] [gouda::microns $y]] \
      -buffer_name clkbuf_far
    puts [format {[clock] leaf buffer for %s, %.0f um from the driver of %s} [$iterm getName /] [gouda::microns $distance] \
      [$net getName]]
    incr buffered
  }
  set left [gouda::far_clock_registers $trunks $trunk_um $other_um]
  if {[llength $left] > 0} {
    utl::error FLW 933 "[llength $left] registers still lie further than $trunk_um um from their trunk's driver or $other_um um from another clock net's, such as [[lindex $left 0 0] getName /]"
  }
  puts "\[clock\] $buffered registers further than $trunk_um um from their trunk's driver or $other_um um from another clock net's got a leaf buffer"
  return $buffered
}

source [file join [file dirname [info script]] sram_pins.tcl]
gouda::buffer_far_clock_registers 60 150 sg13g2_buf_16
estimate_parasitics -placement

# Buffers beside the SRAM pins whose nets reach beyond 100 um (flow/sram_pins.tcl), ahead of the repair that then sizes
# the long wires to them. An SRAM output drives about 64 fF at most, which a single load 120 um away already exceeds.
gouda::buffer_sram_pins 100
estimate_parasitics -placement

# Edges and loads with margin
# Sign-off's extraction reads edges up to 60% over the estimate on long nets into SRAM pins, so the tree's repair keeps
# 30% of slew and 20% of capacitance in hand. test_mode is held by case analysis and the repair leaves constant nets
# alone, so its net is repaired with the case analysis lifted, which is then restored.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Setup, then hold at both corners with margin
# Rebuffer chains from placement can lie on critical paths of the built tree, so they are stripped before the repair.
gouda::strip_rebuffers clock
estimate_parasitics -placement

# Setup margin. Sign-off's extracted wires come out heavier than both estimates, on long nets by up to about 0.5 ns of
# slack, so the repairs here and after global routing (flow/route.tcl) work to 0.35 ns of setup slack.
set ::env(SETUP_SLACK_MARGIN) 0.35
repair_timing_helper -setup
repair_timing_helper -hold

# Useful skew only on window-close registers still short of the repair's 0.35 ns after it (flow/skew.tcl), leaving
# 0.35 ns on the paths each register launches and its clock within 1.1 ns of the mean register arrival, for mode
# shift's port-skew limit of 1.2 ns. Then setup again against the skewed tree, and hold with 0.12 ns of margin.
source [file join [file dirname [info script]] skew.tcl]
gouda::skew_window_close 0.35 0.35 1.1 -0.5
estimate_parasitics -placement
repair_timing_helper -setup
set ::env(HOLD_SLACK_MARGIN) 0.12
repair_timing_helper -hold

gouda::count_sram_buffers clock

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Route the trunks at double width
# A trunk is a clock net that feeds another part of the tree (a buffer, gate or mux); leaf nets feed only registers and SRAM clock pins.
create_ndr -name clock_trunk \
  -width {Metal1 0.32 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
  -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set trunks [gouda::clock_trunks]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "\[clock\] [llength $trunks] trunk nets get the double-width rule"

# Stop on bad constraints, macros or supplies
gouda::check_constraints $::env(SDC_FLOW_FILE)
gouda::check_macros
gouda::check_supplies

# Timing after repair
report_wns -max
report_tns -max
report_wns -min
