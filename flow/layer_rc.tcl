# Gouda-TRK wire parasitics per corner

# Scale the platform's capacitance per corner
# The slow corner takes 1.4, which is sign-off's 1.12 times 1.25, because the placement estimate reads nets above
# 64 fF about 10% light at the median and a tenth of them at half their extracted value. The fast corner takes
# sign-off's 0.88, so that hold is judged on light wires. Resistance is the platform's at both corners.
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
