# Netlist edits at the floorplan, with the bank gates' test enables tied low

source [file join [file dirname [info script]] .. netlist_edits.tcl]

# Give each bank gate a tie cell of its own
# The release's edits move every gate test pin that synthesis tied low to test_mode, the bank gates' among them.
# A bank gate must stay closed in shift, so its pin goes back to a tie-low cell, which the placement puts beside it.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tied 0
foreach gate [$block getInsts] {
  if {![string match *.u_clock_gate.u_gate [$gate getName]]} {
    continue
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] [$gate getName]_tie]
  set tie_net [odb::dbNet_create $block [$gate getName]_test_enable]
  [$tie findITerm $tie_port] connect $tie_net
  # Join the supplies now, since the grid's global connection passes over cells marked dont_touch
  foreach supply {VDD VSS} {
    [$tie findITerm $supply] connect [$block findNet $supply]
  }
  [$gate findITerm SCE] disconnect
  [$gate findITerm SCE] connect $tie_net
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr tied
}
puts "scan: $tied bank gates have their test enable on a tie cell of their own"
