# Worst setup path of each timing group

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Name the groups by the cells at their ends
set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set registers [all_registers -clock_pins]
set falling_inputs [get_pins -of_objects [all_registers -fall_clock [get_clocks clk] -cells] -filter "lib_pin_name == D"]
set groups [list \
  "SRAM read capture" [list -through $macro_outputs] \
  "falling-edge SRAM port registers" [list -from $registers -to $falling_inputs] \
  "SRAM inputs from the port registers" [list -to $macro_inputs] \
  "position generator" [list -from $registers -to [get_pins -hierarchical *u_pos_gen*/D]] \
  "vertical filter lanes" [list -from $registers -to [get_pins -hierarchical *vfilt*/D]] \
  "horizontal filter tree" [list -from $registers -to [get_pins -hierarchical *hfilt*/D]] \
  "laser-code registers" [list -from $registers -to [get_clocks clk_half]] \
  "laser outputs" [list -to [get_ports {las_r[*] las_g[*] las_b[*] las_valid}]] \
  "reset recovery" [list -to [get_pins -of_objects [all_registers] -filter "lib_pin_name == RESET_B"]] \
  "every clk path" [list -to [get_clocks clk]] \
  "every path" {}]

# Report each group's worst path at the slow corner, then a summary
set summary {}
foreach {name selection} $groups {
  puts "\n==== $name"
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection]
  if {[llength $paths] == 0} {
    lappend summary [format "%-38s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  lappend summary [format "%-38s %8.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 {*}$selection
}
puts "\n==== summary (slack at the slow corner in $::env(REPORT_ODB))"
foreach line $summary {
  puts $line
}
report_tns
report_wns
