# Routing of the repaired nets

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] netlist_queries.tcl]
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Drop the wires of every net whose pins changed, then route those nets again
# A net that is new, or whose pins moved or were swapped, has wires that no longer fit it.
set before [dict create]
set signatures [open $::env(ECO_SIGNATURES)]
while {[gets $signatures line] >= 0} {
  dict set before [lindex $line 0] [lindex $line 1]
}
close $signatures
global_route -start_incremental
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }

  # Reconnect one pin, so that the incremental router takes the net as changed in this session
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  incr changed
}
puts "eco route: $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route, repair antennas once, and fill the rows
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  utl::error FLW 960 "The ECO left nets unrouted."
}
write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT_ODB)].sdc
