# Clock latency balance after the tree

# Pad the early branches of each clock tree with buffers
# The tree builder balances each clock gate's own subtree, but not the subtrees of different gates against each
# other or against the ungated registers, and its H-tree leaves 0.7 ns between its own leaves at the slow corner.
# Every branch whose latest sink is still early by a whole buffer or more is delayed at its top, so the fewest
# buffers move the most sinks. Sinks later than the target are left as they are.
set block [ord::get_db_block]
set ::buffer_cell $::env(CLOCK_BALANCE_CELL)
set ::buffer_delay $::env(CLOCK_BALANCE_STEP)

# Measure on a full global route
# The tree's vertical wires detour around the macro column, which the placement estimate cannot see, so every
# measurement legalizes the new buffers and routes the whole design again. An incremental reroute is not used,
# because its wire delays differ from those of the full route in the global-route stage.
proc estimate_routed {} {
  detailed_placement
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
}

# Walk the tree below a net: buffers and clock gates are branches, anything else is a sink
# The test multiplexers end the walk, since their outputs belong to other clocks in func mode.
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] || $master eq "sg13g2_slgcp_1"} {
      set output [expr {$master eq "sg13g2_slgcp_1" ? [$inst findITerm GCLK] : [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]}]
      if {[$output getNet] ne "NULL"} {
        lappend children [list branch $iterm [$output getNet]]
      }
    } elseif {![string match *mux2* $master] && ![[$inst getMaster] isPad]} {
      lappend children [list sink $iterm {}]
    }
  }
  return $children
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A pin behind an inverter sees the source's rising edge as a fall, half a period later than its rise.
proc latency {iterm} {
  set pin [sta_pin $iterm]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF"} {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0}]
}

# Latest sink latency below each branch input, and every sink's latency
# A branch with no sink below, such as the tree's dummy loads, gets no latency and is never padded.
proc latest_below {net} {
  set latest ""
  foreach child [tree_children $net] {
    lassign $child kind iterm below
    if {$kind eq "sink"} {
      set value [latency $iterm]
      lappend ::sink_latencies $value
    } else {
      set value [latest_below $below]
      if {$value eq ""} {
        continue
      }
      dict set ::latest_at $iterm $value
    }
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

# Delay one branch input or sink by whole buffers
proc pad_pin {iterm count} {
  for {set added 0} {$added < $count} {incr added} {
    set pin [sta_pin $iterm]
    insert_buffer -buffer_cell $::buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name clock_balance -net_name clock_balance_net
  }
}

# Pad from the top down, where the latest sink below is early
# The padding of a branch is carried down as an offset, so that its early sub-branches are padded in the same pass.
proc pad_below {net target offset} {
  set padded 0
  foreach child [tree_children $net] {
    lassign $child kind iterm below
    if {$kind eq "branch" && ![dict exists $::latest_at $iterm]} {
      continue
    }
    set latest [expr {($kind eq "sink" ? [latency $iterm] : [dict get $::latest_at $iterm]) + $offset}]
    set count [expr {min(8, int(floor(($target - $latest) / $::buffer_delay + 0.25)))}]
    if {$count > 0} {
      pad_pin $iterm $count
      incr padded $count
    }
    if {$kind eq "branch"} {
      incr padded [pad_below $below $target [expr {$offset + max(0, $count) * $::buffer_delay}]]
    }
  }
  return $padded
}

# Choose the target from the sink latencies
# The latest few percent of sinks set no target, since padding all others up to them costs more than it gains.
proc measure {root_net} {
  estimate_routed
  set ::sink_latencies {}
  set ::latest_at [dict create]
  latest_below $root_net
  set sorted [lsort -real $::sink_latencies]
  set count [llength $sorted]
  return [list [lindex $sorted 0] [lindex $sorted [expr {int($count * $::env(CLOCK_BALANCE_PERCENTILE) / 100.0)}]] \
    [lindex $sorted end] $count]
}

proc balance_tree {name root_net} {
  lassign [measure $root_net] low target high count
  puts [format "balance: %s, %d sinks from %.3f to %.3f ns, target %.3f ns (percentile %s)" $name $count $low $high \
    $target $::env(CLOCK_BALANCE_PERCENTILE)]
  set inserted 0
  for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
    set added [pad_below $root_net $target 0.0]
    incr inserted $added
    lassign [measure $root_net] low middle high count
    puts [format "balance: %s, pass %d, %d buffers, sinks from %.3f to %.3f ns" $name $pass $added $low $high]
    if {$added == 0} {
      break
    }
  }
  puts "balance: $name, $inserted buffers in all"
  return $target
}

# Balance clk from its pad, then the trees below the test multiplexers from their outputs
set target [balance_tree clk [[[$block findInst u_pad_clk] findITerm p2c] getNet]]
foreach mux_name {u_core.u_vid_clk_mux.u_mux u_core.u_spi_sck_mux.u_mux u_core.u_clk_half_mux.u_mux} {
  balance_tree $mux_name [[[$block findInst $mux_name] findITerm X] getNet]
}

# Tap clk for the test multiplexers where their trees land on the target in test mode
# In shift and capture each multiplexer passes clk into the tree of vid_clk, spi_sck or clk_half, which adds that
# tree's own latency to the point where clk enters. Each input is moved up the clk tree to the last buffer whose
# arrival leaves room for the tree below, and padded from there, so that those registers meet the clk registers.
proc input_arrival {iterm} {
  return [latency $iterm]
}

# Buffer a moved tap's branch at the tree's buffer distance
# The branch can run a few millimetres: unbuffered, the one from the pad's net to the vid_clk multiplexer took the
# slew at the tree's root to 0.5 ns. Buffers go on an L from the multiplexer, upright first, since the multiplexers
# sit beside the macro column and the rows there run along it.
# Put a buffer in front of a load, at a given place
# The netlist is edited in the database, since the resizer's insert_buffer loses its parasitics state after a tap
# has been moved.
proc buffer_load {load cell x y} {
  set block [ord::get_db_block]
  set driver_net [$load getNet]
  set name [$driver_net getName]_tap_[incr ::tap_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $load disconnect
  $load connect $net
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $driver_net
  return [$buffer findITerm A]
}

proc buffer_branch {tap_net load} {
  set block [ord::get_db_block]
  set step [expr {$::env(CTS_BUF_DISTANCE) * [$block getDbUnitsPerMicron]}]
  lassign [[$tap_net getFirstOutput] getAvgXY] found source_x source_y
  lassign [$load getAvgXY] found load_x load_y
  set upright [expr {abs($source_y - $load_y)}]
  set length [expr {$upright + abs($source_x - $load_x)}]
  set added 0
  for {set distance $step} {$distance < $length} {set distance [expr {$distance + $step}]} {
    if {$distance <= $upright} {
      set x $load_x
      set y [expr {$load_y + ($source_y > $load_y ? $distance : -$distance)}]
    } else {
      set x [expr {$load_x + ($source_x > $load_x ? 1 : -1) * ($distance - $upright)}]
      set y $source_y
    }
    set load [buffer_load $load sg13g2_buf_16 $x $y]
    incr added
  }
  estimate_routed
  return $added
}

foreach mux_name {u_core.u_vid_clk_mux.u_mux u_core.u_spi_sck_mux.u_mux u_core.u_clk_half_mux.u_mux} {
  set mux [$block findInst $mux_name]
  set test_input [$mux findITerm A1]
  set func_input [$mux findITerm A0]
  set output_net [[$mux findITerm X] getNet]

  # Measure the tree below the multiplexer in func mode, from its func input
  set below {}
  foreach child [tree_children $output_net] {
    lassign $child kind iterm net
    if {$kind eq "sink"} {
      lappend below [latency $iterm]
    } else {
      set ::sink_latencies {}
      latest_below $net
      lappend below {*}$::sink_latencies
    }
  }
  set below [lsort -real $below]
  set tree_delay [expr {[lindex $below [expr {[llength $below] / 2}]] - [input_arrival $func_input]}]
  set wanted [expr {$target - $tree_delay}]

  # Climb from the present tap towards the root while the arrival is later than wanted
  set tap_net [$test_input getNet]
  while {[set driver [$tap_net getFirstOutput]] ne "NULL" && ![[[$driver getInst] getMaster] isPad]} {
    set driver_input [[$driver getInst] findITerm A]
    if {$driver_input eq "NULL" || [input_arrival $driver_input] < $wanted} {
      break
    }
    set tap_net [$driver_input getNet]
  }
  set moved [expr {$tap_net ne [$test_input getNet]}]
  if {$moved} {
    $test_input disconnect
    $test_input connect $tap_net
    set branch_buffers [buffer_branch $tap_net $test_input]
  }
  estimate_routed
  set arrival [input_arrival $test_input]
  set count [expr {min(12, int(floor(($wanted - $arrival) / $::buffer_delay + 0.25)))}]
  lassign [$test_input getAvgXY] found x y
  set load $test_input
  for {set added 0} {$added < $count} {incr added} {
    set load [buffer_load $load $::buffer_cell $x $y]
  }
  estimate_routed
  puts [format "balance: %s tree %.3f ns, clk wanted at %.3f ns, tap %s, %d buffers, arrival %.3f ns, slew %.3f ns" \
    $mux_name $tree_delay $wanted [expr {$moved ? "moved to [$tap_net getName] with $branch_buffers branch buffers" : "kept"}] \
    [expr {max(0, $count)}] [input_arrival $test_input] [get_property [sta_pin $test_input] slew_max_rise]]
}
