# Wire estimates from placement that match the extraction of the routed layout

# Resistance and capacitance per um, in kohm and pF. They are the totals of an
# extracted routed run over its Steiner lengths, vias included, at the max RC
# rules for ss and the min rules for ff. The kit's LEF values gave 2.3 times
# less capacitance and 3.5 times less resistance.
set wire_rc {
  ss {signal {1.86e-3 1.95e-4} clock {0.69e-3 1.84e-4}}
  ff {signal {1.40e-3 1.56e-4} clock {0.52e-3 1.47e-4}}
}

proc apply_wire_rc {corner args} {
  foreach kind {signal clock} {
    lassign [dict get $::wire_rc $corner $kind] resistance capacitance
    set_wire_rc -$kind -resistance $resistance -capacitance $capacitance {*}$args
  }
}
