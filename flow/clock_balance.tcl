# Clock latency balance after the tree

# Group the clk sinks by the clock gate above them
# The tree builder balances each gate's own subtree, but not the subtrees of different gates against each other or
# against the ungated registers: a gate with a few hundred registers gets two more levels than one with eight.
# Each group is then delayed at its root by whole buffers until its median latency is within half a buffer of the
# latest group's.
set block [ord::get_db_block]
set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"]
set sinks [concat [all_registers -rise_clock clk -clock_pins] [get_pins -of_objects $macros -filter "name == A_CLK"]]

# Walk from a sink up to its clock gate, or to the pad
# Returns the gate, or an empty name, and the list of pins climbed, leaf first.
proc clock_group {sink} {
  set climbed {}
  set iterm [sta::sta_to_db_pin $sink]
  while 1 {
    lappend climbed $iterm
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $climbed]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [list [$inst getName] $climbed]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [list "" $climbed]
    }
    set iterm $input
  }
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Take the median, since a group can hold a few sinks on another branch
proc median_latency {pins} {
  set latencies {}
  foreach pin $pins {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  return [lindex [lsort -real $latencies] [expr {[llength $latencies] / 2}]]
}

set groups [dict create]
set ungated_paths [dict create]
foreach sink $sinks {
  lassign [clock_group $sink] gate climbed
  if {$gate ne ""} {
    dict lappend groups $gate $sink
  } else {
    dict lappend ungated_paths [lindex $climbed end] [list $sink [lreverse $climbed]]
  }
}

# Find where the main ungated branch leaves the rest of the tree
# Most ungated registers hang from one buffer below the pad, and their branch is delayed at the last pin that all of
# their paths climb through. The few registers on other branches are left as they are.
set main_top ""
dict for {top paths} $ungated_paths {
  if {$main_top eq "" || [llength $paths] > [llength [dict get $ungated_paths $main_top]]} {
    set main_top $top
  }
}
set common [lindex [dict get $ungated_paths $main_top] 0 1]
foreach item [dict get $ungated_paths $main_top] {
  set path [lindex $item 1]
  set shared 0
  while {$shared < [llength $common] && $shared < [llength $path] && [lindex $common $shared] eq [lindex $path $shared]} {
    incr shared
  }
  set common [lrange $common 0 [expr {$shared - 1}]]
  dict lappend groups "" [lindex $item 0]
}
set ungated_root [lindex $common end]

# Leave the ungated registers alone if a clock gate hangs below that pin too
dict for {gate pins} $groups {
  if {$gate ne ""} {
    lassign [clock_group [sta_pin [[$block findInst $gate] findITerm CLK]]] above climbed
    if {$ungated_root in $climbed} {
      puts "balance: the ungated registers share their branch with $gate, and are not delayed"
      set ungated_root ""
    }
  }
}

# Set the target from the groups of eight sinks or more
set target 0.0
dict for {gate pins} $groups {
  if {[llength $pins] >= 8} {
    set target [expr {max($target, [median_latency $pins])}]
  }
}
puts [format "balance: %d groups, target median latency %.3f ns" [dict size $groups] $target]

# Delay each early group at its root, in two passes
# A buffer of this kind adds about 0.13 ns at the slow corner, so each pass inserts the whole count that the group's
# shortfall calls for, and the second pass corrects what the new loads changed.
set buffer_cell sg13g2_buf_4
set buffer_delay 0.128
set inserted 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set pass_inserted 0
  dict for {gate pins} $groups {
    if {$gate eq ""} {
      set root_pin $ungated_root
    } else {
      set root_pin [[$block findInst $gate] findITerm CLK]
    }
    if {$root_pin eq ""} {
      continue
    }
    set latency [median_latency $pins]
    set count [expr {min(12, int(round(($target - $latency) / $buffer_delay)))}]
    for {set added 0} {$added < $count} {incr added} {
      set step_pin [sta_pin $root_pin]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $step_pin] -load_pins $step_pin \
        -buffer_name clock_balance -net_name clock_balance_net
    }
    if {$count > 0} {
      puts [format "balance: pass %d, %-58s %5d sinks at %.3f ns, %d buffers" $pass \
        [expr {$gate eq "" ? "ungated registers" : $gate}] [llength $pins] $latency $count]
      incr pass_inserted $count
    }
  }
  estimate_parasitics -placement
  incr inserted $pass_inserted
}

# Report the spread of the group latencies that remains
set lowest 1e9
set highest 0.0
dict for {gate pins} $groups {
  set latency [median_latency $pins]
  set lowest [expr {min($lowest, $latency)}]
  set highest [expr {max($highest, $latency)}]
}
puts [format "balance: %d buffers, group median latencies from %.3f to %.3f ns" $inserted $lowest $highest]
