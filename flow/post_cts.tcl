# Timing repair after the clock tree

source [file join [file dirname [info script]] netlist_queries.tcl]

# Read the functional constraints again with the tree built
# The port budgets and the clock uncertainty on half-cycle paths depend on clock_tree_built.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Balance the clock gates' subtrees against each other, where the settings ask for it
if {$::env(CLOCK_BALANCE)} {
  estimate_parasitics -placement
  source [file join [file dirname [info script]] clock_balance.tcl]
}

# Put delay cells ahead of every laser data pad
# The forwarded las_clk leaves through a pad of the same kind, and the pads' rise and fall differ, so the codes
# need extra delay to hold against the las_clk edge that launched them. Setup to the next edge has several ns.
set laser_ports {}
foreach bus {las_r las_g las_b} {
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend laser_ports "$bus\[$bit\]"
  }
}
lappend laser_ports las_valid
set delay_cells 0
foreach port $laser_ports {
  set pad u_pad_[string map {[ _ ] {}} $port]
  for {set stage 0} {$stage < $::env(LASER_DELAY_CELLS)} {incr stage} {
    set net [get_nets [[pad_core_net $port] getName]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins [get_pins $pad/c2p] \
      -buffer_name ${pad}_delay -net_name ${pad}_delay_net
    set delay_cell [[[pad_core_net $port] getFirstOutput] getInst]
    global_connect
    $delay_cell setDoNotTouch 1
    incr delay_cells
  }
}
puts "cts: $delay_cells delay cells on [llength $laser_ports] laser data outputs"

# Leave the divided clocks' paths out of this session's repair
# With both corners in one session the generated clocks take the slow corner's latency up to the divider at the fast
# corner too, so paths into clk_half and to the pads on las_clk show misses of a few ns that the one-corner sign-off
# does not see. Their hold is repaired in a session with the fast corner alone, and the laser pads' setup is read
# with the slow corner alone.
set_false_path -to [get_ports $laser_ports]
set_false_path -hold -to [get_clocks clk_half]

# Repair setup, take out the rebuffer chains that it strings, then repair hold with the kit's margin
estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
