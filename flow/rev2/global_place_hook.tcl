# Scan chains and bank gates after global placement

source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Put each bank gate beside its macro's clock pins, and its tie cell beside it
# A_CLK and A_BIST_CLK lie at the middle of the macro's pin edge, which faces its pair's channel. The gate goes to
# the channel's row next to that edge, so that the gated clock net stays a few microns long, and its test enable's
# tie cell goes just west of it in the same row.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set gate [$block findInst [string map {.u_memory.u_macro .u_clock_gate.u_gate} [$macro getName]]]
  if {$gate eq "NULL" || [$block findInst [$gate getName]_tie] eq "NULL"} {
    utl::error FLW 940 "No bank gate with its tie cell beside [$macro getName]."
  }
  set tie [$block findInst [$gate getName]_tie]
  lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu $::env(MACRO_PIN_HALO)]
  set gate_height [[$gate getMaster] getHeight]
  set gate_y [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $halo : [$box yMin] - $halo - $gate_height}]
  set gate_x [expr {$pin_x - [[$gate getMaster] getWidth] / 2}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  $tie setLocation [expr {$gate_x - [[$tie getMaster] getWidth]}] $gate_y
  $tie setPlacementStatus PLACED
  incr moved
}
puts "place: $moved bank gates and their tie cells beside their macros' clock pins"
