# Laser output timing at one corner

source [file join [file dirname [info script]] corner_views.tcl]
read_corner_views $::env(LASER_CORNER)
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {[string match 5_* $::env(REPORT_ODB)] || [string match 6_* $::env(REPORT_ODB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report the worst setup and hold path to the laser pads
set laser_ports [get_ports {las_r[*] las_g[*] las_b[*] las_valid}]
report_checks -path_delay max -to $laser_ports -format full_clock_expanded -digits 3
report_checks -path_delay min -to $laser_ports -format full_clock_expanded -digits 3
foreach check {max min} {
  set paths [find_timing_paths -path_delay $check -to $laser_ports -group_path_count 100 -endpoint_path_count 1]
  set slacks {}
  foreach path $paths {
    lappend slacks [get_property $path slack]
  }
  set slacks [lsort -real $slacks]
  puts [format "laser %s %s: %d outputs, worst %.3f ns, best %.3f ns" $::env(LASER_CORNER) \
    [expr {$check eq "max" ? "setup" : "hold"}] [llength $slacks] [lindex $slacks 0] [lindex $slacks end]]
}
