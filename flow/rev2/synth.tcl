# Synthesis with clock gates on scan_en

source [file join [file dirname [info script]] .. synth.tcl]

# Take scan_en as the inferred gates' test enable
# The release script ties it low, and its floorplan moved the pin to test_mode. Here each inferred gate's pin moves
# to the scan_en pad's net, and the netlist is written again. The bank gates keep theirs tied low.
tee -q -o $::env(RESULTS_DIR)/clock_gates.txt select -list t:sg13g2_slgcp_1
set list [open $::env(RESULTS_DIR)/clock_gates.txt]
set gates [lsearch -all -inline -not [split [string trim [read $list]] "\n"] *u_clock_gate.u_gate]
close $list
yosys cd $::env(DESIGN_NAME)
foreach gate $gates {
  connect -port [lindex [split $gate /] end] SCE scan_en_core
}
yosys cd ..
puts "scan: [llength $gates] inferred clock gates take scan_en as their test enable"
opt_clean -purge

# Report and write again
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
