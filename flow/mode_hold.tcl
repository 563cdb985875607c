# Hold repair in one mode, or at one corner

# Read both corners, or one alone where MODE_CORNER names it
source $::env(SCRIPTS_DIR)/util.tcl
if {[env_var_exists_and_non_empty MODE_CORNER]} {
  source [file join [file dirname [info script]] corner_views.tcl]
  read_corner_views $::env(MODE_CORNER)
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(RESULTS_DIR)/$::env(MODE_INPUT_ODB)
source $::env(LAYER_PARASITICS_FILE)

# Read the mode's constraints with the tree built
# OpenSTA keeps one set of constraints a session, so each mode gets a session of its own after the functional repair.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set step "[file rootname [file tail $::env(MODE_SDC)]] [env_var_or_empty MODE_CORNER]"
puts "$step: before repair"
report_worst_slack -min
report_worst_slack -max

# Repair hold and legalize
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "$step: after repair"
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/$::env(MODE_OUTPUT_ODB)
