# Wire parasitics for estimates

# Match the estimates to the extraction
# The platform's values give Metal2 to Metal5 up to 5.7 times the extracted resistance, Metal5 less than half of the
# extracted capacitance of a long net (most of it coupling), and vias a tenth of their resistance. Long nets over
# the macro column then read fast before routing and slow after it. These values come from the routed and extracted
# second pass: resistance from the extraction rules, capacitance fitted over nets of 50 um and more.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 4.41E-04 -capacitance 1.58E-04
set_layer_rc -layer Metal3 -resistance 4.41E-04 -capacitance 1.95E-04
set_layer_rc -layer Metal4 -resistance 4.39E-04 -capacitance 1.95E-04
set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 2.05E-04
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0E-3
}
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
set_wire_rc -signal -resistance 4.4E-04 -capacitance 1.85E-04
set_wire_rc -clock -resistance 4.4E-04 -capacitance 1.85E-04
