# Timing repair after the clock tree

source [file join [file dirname [info script]] netlist_queries.tcl]

# Read the functional constraints again with the tree built
# The port budgets and the clock uncertainty on half-cycle paths depend on clock_tree_built.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Buffer the clock pads whose nets cross the die to their tree's root
source [file join [file dirname [info script]] pad_clock_buffers.tcl]
foreach port $::env(CLOCK_PAD_BUFFER_PORTS) {
  buffer_clock_pad $port $::env(CLOCK_PAD_BUFFER_SPACING)
}

# Split the clock nets that drive more than the cluster size
# The tree builder keeps its own fanout at the sinks, but its top level under one clock gate drove 16 buffers from
# one (clkbuf_0__41092_ in the third pass), against the eight loads that a clock buffer may drive. The loads are cut
# along the longer side of their box into groups of at most eight, and each group gets a buffer of the driver's
# cell at its centre; the balance below then evens out the extra level.
proc split_clock_net {net limit} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set cell [[[$driver getInst] getMaster] getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {([tcl::mathfunc::min {*}[lmap m $members {lindex $m 1}]] + [tcl::mathfunc::max {*}[lmap m $members {lindex $m 1}]]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}[lmap m $members {lindex $m 2}]] + [tcl::mathfunc::max {*}[lmap m $members {lindex $m 2}]]) / 2}]
    set name [$net getName]_split_$group
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm X] connect $group_net
    [$buffer findITerm A] connect $net
  }
  return $groups
}

set split 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $::env(CTS_CLUSTER_SIZE)} {
    puts "cts: [$net getName] drives $loads loads, split into [split_clock_net $net $::env(CTS_CLUSTER_SIZE)] groups"
    incr split
  }
}
global_connect
puts "cts: $split clock nets split"

# Drive the long output wires of clock gates from a tree buffer beside the gate
source [file join [file dirname [info script]] clock_gate_drivers.tcl]

# Give registers far from their tree buffer a buffer beside them
# In the fourth pass two registers hung on clknet_6_37__leaf_clk_core_regs, 1127 um of route from their driver, and
# read 199 ps of clock slew at typical against the sign-off's 150 ps. The balance below sees the new buffers.
source [file join [file dirname [info script]] clock_far_sinks.tcl]

# Balance the clock gates' subtrees against each other, where the settings ask for it
# The balance measures on global routes with the routing stage's layers and resources (flow/route_layers.tcl, clock
# nets from MIN_CLOCK_ROUTING_LAYER up). The tree stage's environment has no routing layers, so they are taken from the
# balance's own copy. The placement estimate before it must stay,
# since insert_buffer stops on an inconsistent parasitics state (EST-0104) after the split nets without it. The
# repair below uses the placement estimate again.
if {$::env(CLOCK_BALANCE)} {
  estimate_parasitics -placement
  lassign $::env(CLOCK_BALANCE_ROUTING_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
  source [file join [file dirname [info script]] route_layers.tcl]
  source [file join [file dirname [info script]] clock_balance.tcl]
  estimate_parasitics -placement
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

# Buffer the SRAM inputs of nets that run along the macro column, bank group by bank group
source [file join [file dirname [info script]] sram_input_buffers.tcl]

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
