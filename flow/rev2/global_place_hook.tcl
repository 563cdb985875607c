# Scan chains and bank gates after global placement

source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Put each bank gate beside its macro's clock pins
# A_CLK and A_BIST_CLK lie at the middle of the macro's pin edge, which faces its pair's channel. The gate goes to
# the channel's row next to that edge, so that the gated clock net stays a few microns long.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set gate [$block findInst [string map {.u_memory.u_macro .u_clock_gate} [$macro getName]]]
  if {$gate eq "NULL"} {
    utl::error FLW 940 "No bank gate beside [$macro getName]."
  }
  lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu $::env(MACRO_PIN_HALO)]
  set gate_height [[$gate getMaster] getHeight]
  set gate_y [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $halo : [$box yMin] - $halo - $gate_height}]
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $gate_y
  $gate setPlacementStatus PLACED
  incr moved
}
puts "place: $moved bank gates beside their macros' clock pins"
