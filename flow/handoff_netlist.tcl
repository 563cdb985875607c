# Hand-off netlist

read_db $::env(NETLIST_ODB)

# Leave out only the cells without a signal pin
# The flow's own netlist also drops the antenna diodes, which the extracted parasitics and the GDS contain.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "netlist: leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
