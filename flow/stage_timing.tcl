# Timing of one stage's database in one mode at one corner

source [file join [file dirname [info script]] corner_views.tcl]
read_corner_views $::env(STAGE_CORNER)
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)

# Read the mode's constraints, with the tree built from the tree stage on
# One corner a session, as sign-off does, so that generated and forwarded clocks take that corner's latency alone.
set built [regexp {^[456]_} $::env(REPORT_ODB)]
set ::clock_tree_built $built
read_sdc $::env(STAGE_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
if {[string match 5_* $::env(REPORT_ODB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report the worst paths and the figures
set step "[file rootname [file tail $::env(STAGE_SDC)]] $::env(STAGE_CORNER) $::env(REPORT_ODB)"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
puts [format "stage timing: %s: setup %.3f ns (tns %.2f), hold %.3f ns (tns %.2f), %d slew and %d load misses" $step \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
