# Gouda-TRK wire parasitics for the flow's estimates, per corner
#
# The platform's values, scaled so that repair sees what sign-off will extract:
# - slow corner: capacitance times 1.4. Sign-off writes its slow SPEF with the extracted capacitance times 1.12, and
#   on the routed chip of the first full run the extracted nets above 64 fF were 1.09 to 1.13 times the placement
#   estimate at the median, a tenth of them 1.5 to 2 times (runs/eco.rst, "Rounds with estimated changed nets"), so
#   the flow takes 1.25 times 1.12.
# - fast corner: capacitance times 0.88, sign-off's factor at that corner, so that hold is judged on light wires.
# Resistance is the platform's at both corners.
set gouda_rc_scale {slow 1.4 fast 0.88}

set gouda_layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set gouda_via_r {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3}

foreach {corner scale} $gouda_rc_scale {
  foreach {layer r c} $gouda_layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
  }
  foreach {via r} $gouda_via_r {
    set_layer_rc -corner $corner -via $via -resistance $r
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
puts "\[rc\] wire capacitance scaled per corner: $gouda_rc_scale"
