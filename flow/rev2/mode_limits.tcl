# Slew, load and fanout repair in one mode at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. corner_views.tcl]
read_corner_views $::env(MODE_CORNER)
read_db $::env(RESULTS_DIR)/$::env(MODE_INPUT_ODB)
source $::env(LAYER_PARASITICS_FILE)

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set step "[file rootname [file tail $::env(MODE_SDC)]] [env_var_or_empty MODE_CORNER]"
puts "$step: before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair and legalize
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "$step: after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/$::env(MODE_OUTPUT_ODB)
