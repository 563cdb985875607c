# Timing figures of one mode at one corner

source [file join [file dirname [info script]] corner_views.tcl]
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
read_corner_views $corner
read_db $::env(ECO_INPUT_ODB)
read_spef $::env(ECO_SPEF)

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Write the figures that the closure stage is judged on
set figures [dict create \
  setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
  hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
set file [open $::env(ECO_FIGURES) w]
dict for {name value} $figures {
  puts $file [list $mode $corner $name $value]
}
close $file
puts "eco judge: [file tail $::env(ECO_INPUT_ODB)] $mode $corner: $figures"
