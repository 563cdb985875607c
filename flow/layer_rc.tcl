# Wire parasitics for estimates

# Match the estimates to the extraction
# The platform's values give Metal2 to Metal5 up to 5.7 times the extracted resistance, Metal5 less than half of the
# extracted capacitance of a long net (most of it coupling), and vias a tenth of their resistance. Long nets over
# the macro column then read fast before routing and slow after it. These values come from the routed and extracted
# second pass: resistance from the extraction rules, capacitance fitted over nets of 50 um and more.
# Scale the capacitance to each corner as the extraction does
# Sign-off extracts with 12 percent more capacitance at slow and 12 percent less at fast than the nominal values
# below, which are fitted to the nominal extraction. With nominal values at every corner, the fourth pass's worst
# routed path read 1.03 ns slower than its global-route estimate, its long nets 15 to 30 percent heavier.
# A session with one corner names it after that corner (flow/corner_views.tcl); any other scene takes nominal values.
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]
foreach scene [sta::scenes] {
  set scale [expr {[dict exists $capacitance_scale $scene] ? [dict get $capacitance_scale $scene] : 1.0}]
  set_layer_rc -corner $scene -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -corner $scene -layer Metal2 -resistance 4.41E-04 -capacitance [expr {1.58E-04 * $scale}]
  set_layer_rc -corner $scene -layer Metal3 -resistance 4.41E-04 -capacitance [expr {1.95E-04 * $scale}]
  set_layer_rc -corner $scene -layer Metal4 -resistance 4.39E-04 -capacitance [expr {1.95E-04 * $scale}]
  set_layer_rc -corner $scene -layer Metal5 -resistance 4.40E-04 -capacitance [expr {2.05E-04 * $scale}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $scene -via $via -resistance 20.0E-3
  }
  set_layer_rc -corner $scene -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $scene -via TopVia2 -resistance 0.22E-3
  set_wire_rc -corner $scene -signal -resistance 4.4E-04 -capacitance [expr {1.85E-04 * $scale}]
  set_wire_rc -corner $scene -clock -resistance 4.4E-04 -capacitance [expr {1.85E-04 * $scale}]
}
