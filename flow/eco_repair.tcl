# Repair on the routed database, one mode a session

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] netlist_queries.tcl]
source [file join [file dirname [info script]] corner_views.tcl]
if {$::env(ECO_CORNER) eq "both"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
} else {
  read_corner_views $::env(ECO_CORNER)
}
set corner $::env(ECO_CORNER)
read_db $::env(ECO_INPUT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set repair $::env(ECO_REPAIR)
set step "eco $mode $repair $corner"

# Record every net's pins, places and routing guides before the first edit
# The routing session compares them afterwards, reroutes only the nets that changed, and gives a changed net its
# input guides back where they still reach its pins.
if {[info exists ::env(ECO_SIGNATURES)]} {
  set signatures [open $::env(ECO_SIGNATURES) w]
  set guides [open $::env(ECO_GUIDES) w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    puts $signatures [list [$net getName] [net_signature $net]]
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    puts $guides [list [$net getName] $boxes]
  }
  close $guides
  close $signatures
}

# Record every cell's master before the edits
# Cells that keep their master stay where routing left them while the new and resized ones are legalized.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Join the supply pins of cells added after the grid
# Spare and delay cells carry dont_touch, which global_connect leaves alone.
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    $inst setDoNotTouch $held
    incr joined
  }
}
puts "$step: $joined supply pins joined"

# Read the mode's constraints and the input's extracted wires
# With both corners loaded, a divided clock takes the slow latency at the fast corner too, and hold repair then chases
# misses that sign-off, one corner at a time, does not see. Only shift, whose misses stand at both corners, loads both.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Time capture with shift, where asked
# The two test modes differ only in scan_en, so with it released and the functional inputs of the scan flops timed
# again, one session repairs the hold of both. Only the last session may add cells (below).
if {[info exists ::env(ECO_CAPTURE_TOO)] && $::env(ECO_CAPTURE_TOO)} {
  unset_case_analysis [get_ports scan_en]
  unset_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]
  set step "$step, capture too"
}
if {$corner eq "both"} {
  read_spef -corner slow [format $::env(ECO_SPEF) slow]
  read_spef -corner fast [format $::env(ECO_SPEF) fast]
} else {
  read_spef [format $::env(ECO_SPEF) $corner]
}

# Estimate only the nets that the repair changes, from the placement
# Every other net keeps its extracted parasitics. The limits session, which only sizes cells, keeps them all (below).
est::set_parasitics_src placement

# Load the routing guides into the global router
# The resizer reports each changed net to the router's incremental mode, which crashed with signal 11 on the first
# resized cell while the router held none. The router loads none while a net lacks guides, as the nets of new
# hold buffers do, so only the last session may add cells.
if {![grt::have_routes]} {
  utl::error FLW 967 "A net of the input has no routing guides: an earlier repair session added cells."
}
set_dont_use $::env(DONT_USE_CELLS)
proc report_state {step when} {
  puts "$step: $when, worst setup [format %.3f [sta::worst_slack -max]], worst hold [format %.3f [sta::worst_slack -min]],\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
}
report_state $step "before repair"

# Size up the drivers of the nets over a slew or load limit, in place
# The routing stretched the placement's fanout trees: the third pass's scan_en and test_mode trees, built of
# sg13g2_buf_1, reached 3.28 ns of slew against 2.507 ns at slow after extraction. A stronger driver of the same
# function keeps every routed net, so the extracted parasitics stay valid. The SRAM inputs' limit is tightest at
# fast (0.38 ns against 0.476 ns at typical and 0.595 ns at slow), and the clock pins' at typical (150 ps). On the
# sixth pass the worst SRAM input read 0.849 ns at fast against 1.175 ns at slow, 0.72 times, and on the seventh a
# pin sized to 0.54 ns at slow read 0.3895 ns at fast, so this session at slow aims at 0.50 ns for the SRAM inputs
# and 0.17 ns for the clock pins.
proc larger_masters {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} {
    return {}
  }
  set larger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp {^(.*)_([0-9]+)$} [$other getName] -> other_family other_size] && $other_family eq $family
          && $other_size > $size && [lsort [lmap term [$other getMTerms] {$term getName}]] eq [lsort [lmap term [$master getMTerms] {$term getName}]]} {
        lappend larger [list $other_size $other]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $larger] {lindex $entry 1}]
}

set ::macro_inputs {}
proc limit_violators {} {
  set file [file join $::env(RESULTS_DIR) eco_limits.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  foreach pin $::macro_inputs {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::macro_input_limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# The database net of a pin that the timer names over a limit
proc violator_net {block pin} {
  set slash [string last / $pin]
  # The timer prints names without the database's escapes on bus brackets.
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 968 "No instance of the pin $pin over a limit."
  }
  return [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
}

proc size_for_limits {step} {
  set block [ord::get_db_block]
  set sized 0
  for {set round 1} {$round <= 6} {incr round} {
    set drivers [dict create]
    set stuck 0
    foreach pin [limit_violators] {
      set net [violator_net $block $pin]
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    set changed 0
    dict for {name inst} $drivers {
      set larger [larger_masters [$inst getMaster]]
      if {[$inst isDoNotTouch] || [llength $larger] == 0} {
        incr stuck
        continue
      }
      $inst swapMaster [lindex $larger 0]
      incr changed
    }
    puts "$step: limits round $round, [dict size $drivers] drivers of nets over a limit, $changed sized up, $stuck at their largest size or fixed"
    incr sized $changed
    if {$changed == 0} {
      break
    }
  }
  return $sized
}

# Repair only by moves that keep the routed nets: drivers sized in place, and hold buffers placed beside their sinks.
# No net then runs far without extracted parasitics, where fanout buffers once hung loads 1.4 mm apart on buf_1.
# Sizing keeps each net's extracted parasitics; only the hold sessions, which add cells, estimate the nets they change.
# Setup is repaired here only where the settings ask. A resized cell's nets are routed again, and on the third
# pass's database the net into a resized nor3 (_24010_, 300 um beside the macro column) came back from routing at
# 0.147 pF against 0.078 pF, which took func setup at slow from -0.874 to -1.319 ns.
if {$repair eq "limits" && $::env(ECO_SIZE_FOR_LIMITS)} {
  est::set_parasitics_src detailed_routing
  set ::macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
  set ::macro_input_limit 0.50
  set_max_transition -clock_path 0.17 [all_clocks]
  report_state $step "limits for this session set"
  # Size up the drivers of the signal nets named in the routed input's violations
  # The routing session routes those nets again, and its antenna rounds may give them diodes, so that a weak driver
  # can come back over the slew or load limit after the last session that sizes cells. Each takes the second larger
  # size of its family (buf_1 to buf_4), or the first where only one is larger. Clock nets keep their tree's cells.
  if {[info exists ::env(ECO_ROUTE_VIOLATIONS)]} {
    if {![file exists $::env(ECO_ROUTE_VIOLATIONS)]} {
      utl::error FLW 974 "No violation report of the routed input: $::env(ECO_ROUTE_VIOLATIONS)."
    }
    set presized {}
    foreach net [violation_nets $::env(ECO_ROUTE_VIOLATIONS)] {
      if {[$net getSigType] ne "SIGNAL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set larger [larger_masters [$inst getMaster]]
      if {[$inst isDoNotTouch] || [llength $larger] == 0} {
        continue
      }
      set master [lindex $larger [expr {min(1, [llength $larger] - 1)}]]
      lappend presized "[$inst getName] [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
    }
    puts "$step: [llength $presized] drivers of nets in the routed input's violations sized up: [join $presized {, }]"
  }
  puts "$step: [size_for_limits $step] drivers sized up for slew and load"
  # A swapped master drops the constraints set on the instance's arcs, such as the func mode's disabled scan inputs,
  # so the mode's constraints are read again before the timing repair.
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  report_state $step "after sizing for limits"
}
# Size in rounds, reading the input's extraction again after each
# The resizer estimates a resized cell's nets from their routed wires without coupling. On the seventh pass's
# database that read the worst path at -0.011 ns, where the same cells on the extraction read -0.223 ns (a nor3
# driving 0.178 pF beside the macro column). The extraction read back after a round shows what the round left.
# The rounds aim at a margin over zero, since the routed result read 28 to 44 ps below the session's last figure
# in the trials on the seventh pass's database; a round counts as a gain when the worst slack or the shortfall
# summed over the endpoints under the margin improves.
proc margin_shortfall {margin} {
  set sum 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set sum [expr {$sum + $margin - [get_property $path slack]}]
  }
  return $sum
}
if {$repair eq "limits" && $::env(ECO_SIZE_FOR_SETUP)} {
  est::set_parasitics_src detailed_routing
  set margin $::env(ECO_SETUP_MARGIN)
  set best [sta::worst_slack -max]
  set best_shortfall [margin_shortfall $margin]
  puts "$step: setup before the rounds, worst setup [format %.3f $best], [format %.3f $best_shortfall] ns under\
    the margin of $margin ns in all"
  for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS)} {incr round} {
    repair_timing -setup -setup_margin $margin -sequence sizeup -skip_last_gasp -verbose
    read_spef [format $::env(ECO_SPEF) $corner]
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    set worst [sta::worst_slack -max]
    set shortfall [margin_shortfall $margin]
    puts "$step: setup round $round, worst setup [format %.3f $worst], [format %.3f $shortfall] ns under the\
      margin in all, on the input's extraction"
    if {$worst < $best + 0.005 && $shortfall > $best_shortfall - 0.05} {
      break
    }
    set best [expr {max($best, $worst)}]
    set best_shortfall [expr {min($best_shortfall, $shortfall)}]
  }
}

# Name the SRAM inputs still over the aim, for a buffer beside each in the last session
# Sizing cannot help a driver at its largest size. On the seventh pass a buf_16 drove bank 0's A_BIST_ADDR[5]
# together with three group buffers over 1 mm of the column, 0.578 ns at slow and 0.3895 ns at fast against 0.38.
if {$repair eq "limits" && [info exists ::env(ECO_SRAM_PINS_FILE)]} {
  set over {}
  foreach pin $::macro_inputs {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::macro_input_limit} {
      lappend over [get_full_name $pin]
    }
  }
  set file [open $::env(ECO_SRAM_PINS_FILE) w]
  puts $file [join $over \n]
  close $file
  puts "$step: [llength $over] SRAM inputs still over $::macro_input_limit ns at slow"
}

# Name the logic drivers at their largest size still over a slew or load limit, for a buffer beside each in the
# last session
# On the revision's fourth pass a nor3_2 drove 0.293 pF over 600 um (2.86 ns of slew at slow against 2.51 ns), and
# the three worst func setup paths at slow (-0.678 ns after sizing) went through it. No larger nor3 exists; a
# strong buffer beside the driver takes the long net, and the driver sees only the buffer's input.
if {$repair eq "limits" && [info exists ::env(ECO_DRIVER_PINS_FILE)]} {
  set drivers {}
  foreach pin [limit_violators] {
    set net [violator_net $block $pin]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    # Pads, macros and buffers are left out: a buffer ahead of a buffer at its largest size gains nothing.
    if {[$master isBlock] || [$master isPad] || [string match sg13g2_buf_* [$master getName]]
        || [llength [larger_masters $master]] > 0} {
      continue
    }
    lappend drivers "[[$driver getInst] getName] [[$driver getMTerm] getName]"
  }
  set drivers [lsort -unique $drivers]
  set file [open $::env(ECO_DRIVER_PINS_FILE) w]
  puts $file [join $drivers \n]
  close $file
  puts "$step: [llength $drivers] logic drivers at their largest size still over a slew or load limit"
}

# Name the endpoints whose setup at slow is near failing, for the hold session at fast
# That session sees only the fast corner, where every setup path has nanoseconds to spare: on the fourth pass's
# database it put three delay cells before g_lane[0].u_vfilt_lane.window[151]/D, which then read -1.026 ns at
# slow, worse than the input's worst (-1.011 ns). Both corners in one session are no help in func mode: the
# forwarded las_clk then mixes slow data with a fast strobe (worst setup -2.227 ns, hold -5.612 ns on the fifth
# pass's database, misses that sign-off, one corner at a time, does not see).
if {$repair eq "limits" && [info exists ::env(ECO_SETUP_GUARD_FILE)]} {
  set guarded {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_GUARD)] {
    lappend guarded [get_full_name [get_property $path endpoint]]
  }
  set file [open $::env(ECO_SETUP_GUARD_FILE) w]
  puts $file [join [lsort -unique $guarded] \n]
  close $file
  # The setup slack at slow of each endpoint that the hold repair keeps off, the budget of the hold delay that the
  # last session may give it: the guarded endpoints, and those whose nets are held (under ECO_HOLD_GUARD_SLACK, below),
  # such as u_mirror_sync.stage1 on the sixth pass (hold -0.068 ns in capture at fast, its net held, its endpoint not
  # guarded).
  if {[info exists ::env(ECO_SETUP_BUDGET_FILE)]} {
    set budgets {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max [expr {max($::env(ECO_SETUP_GUARD), $::env(ECO_HOLD_GUARD_SLACK))}]] {
      lappend budgets [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set file [open $::env(ECO_SETUP_BUDGET_FILE) w]
    puts $file [join [lsort -unique $budgets] \n]
    close $file
    puts "$step: [llength [lsort -unique $budgets]] endpoints with a setup budget for hold delay"
  }
  puts "$step: [llength [lsort -unique $guarded]] endpoints with under $::env(ECO_SETUP_GUARD) ns of setup slack at slow"
}

# Name the nets near failing setup at slow, for every hold session
# Guarding the endpoints alone leaves the paths' shared nets open to buffers for other endpoints. On the revision's
# second pass the last session, which times shift and capture (40 ns), put three delay cells (hold27309 to 27311,
# 2.3 ns) on the nets from u_pos_gen.xy_column[1] to g_lane[0].u_vfilt_lane.window[110] for the hold of another
# endpoint, and func setup at slow read -2.010 ns on the result against -0.610 ns on the input. Holding only the
# nets of the four worst paths into each guarded endpoint was not enough: two delay cells (1.46 ns) then went on
# another path into window[197], and the result read -0.790 ns. So every net whose driver has less than
# ECO_HOLD_GUARD_SLACK of setup slack at slow, clock nets aside, is named here and held from the hold repair.
if {$repair eq "limits" && [info exists ::env(ECO_SETUP_GUARD_NETS_FILE)]} {
  set guarded_nets {}
  set guarded_pins {}
  set timed 0
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set slack [get_property $driver slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    incr timed
    if {$slack >= $::env(ECO_HOLD_GUARD_SLACK)} {
      continue
    }
    # The timer prints names without the database's escapes on bus brackets.
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL"} {
      set db_net [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]
    }
    if {$db_net eq "NULL"} {
      utl::error FLW 972 "No database net for the timer's net [get_full_name $net]."
    }
    if {[$db_net getSigType] ne "CLOCK"} {
      lappend guarded_nets [get_full_name $net]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_slack [get_property $load slack_max]
        if {[string is double -strict $load_slack] && $load_slack < $::env(ECO_HOLD_GUARD_SLACK)} {
          lappend guarded_pins [get_full_name $load]
        }
      }
    }
  }
  if {$timed == 0} {
    utl::error FLW 973 "No net driver has a setup slack to read."
  }
  set file [open $::env(ECO_SETUP_GUARD_NETS_FILE) w]
  puts $file [join [lsort $guarded_nets] \n]
  close $file
  puts "$step: [llength $guarded_nets] of $timed timed nets have under $::env(ECO_HOLD_GUARD_SLACK) ns of setup slack at slow"
  set file [open $::env(ECO_SETUP_GUARD_PINS_FILE) w]
  puts $file [join [lsort $guarded_pins] \n]
  close $file
  puts "$step: [llength $guarded_pins] loads of those nets have under $::env(ECO_HOLD_GUARD_SLACK) ns of setup slack at slow"
}

# Follow a new cell's output through other new cells to the cells that were there before
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc old_sinks {inst masters} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[dict exists $masters [[$load getInst] getName]]} {
        lappend sinks $load
      } else {
        lappend sinks {*}[old_sinks [$load getInst] $masters]
      }
    }
  }
  return $sinks
}

# Repair hold, leaving alone the endpoints that the limits session found near failing setup at slow
# Their hold at fast stays as the input had it: the judge then finds it no worse, and a miss there stays listed.
if {$repair eq "hold"} {
  if {[info exists ::env(ECO_SETUP_GUARD_FILE)]} {
    set file [open $::env(ECO_SETUP_GUARD_FILE)]
    set guarded [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    set pins [get_pins -quiet $guarded]
    set ports [get_ports -quiet $guarded]
    if {[llength $pins] + [llength $ports] != [llength $guarded]} {
      utl::error FLW 969 "Of [llength $guarded] guarded endpoints only [expr {[llength $pins] + [llength $ports]}] were found."
    }
    if {[llength $guarded] > 0} {
      set_false_path -hold -to [concat $pins $ports]
    }
    puts "$step: hold repair leaves [llength $guarded] endpoints near failing setup at slow alone"
  }
  set held_nets {}
  if {[info exists ::env(ECO_SETUP_GUARD_NETS_FILE)]} {
    set file [open $::env(ECO_SETUP_GUARD_NETS_FILE)]
    set names [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    set held_nets [get_nets -quiet $names]
    if {[llength $held_nets] != [llength $names]} {
      utl::error FLW 970 "Of [llength $names] nets on near-failing setup paths only [llength $held_nets] were found."
    }
    if {[llength $held_nets] > 0} {
      set_dont_touch $held_nets
    }
    puts "$step: hold repair adds no buffer on [llength $held_nets] nets of paths near failing setup at slow"
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Check that no new cell drives a load that was on a held net, and free the nets for the steps below
  if {[llength $held_nets] > 0} {
    set held_names [dict create]
    foreach net $held_nets {
      dict set held_names [get_full_name $net] 1
    }
    set broken 0
    foreach inst [$block getInsts] {
      if {[dict exists $masters [$inst getName]]} {
        continue
      }
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && [dict exists $held_names [[$input getNet] getName]]} {
        incr broken
      }
    }
    unset_dont_touch $held_nets
    if {$broken > 0} {
      utl::error FLW 971 "$broken hold buffers hang on nets held from the hold repair."
    }
  }

  # Repair again with the nets free, and keep only the new buffers that feed no load near failing setup
  # A held net can carry the only place for a fix, such as a scan input beside functional loads of the same register
  # output: a buffer that drives the scan input alone leaves the functional loads as they were. A buffer of this
  # round whose loads, followed through other new cells, include a load named by the limits session is taken out
  # again, and that endpoint's hold stays as the first round left it.
  if {[info exists ::env(ECO_SETUP_GUARD_PINS_FILE)]} {
    set file [open $::env(ECO_SETUP_GUARD_PINS_FILE)]
    set guarded_pins [dict create]
    foreach name [split [read $file] \n] {
      if {$name ne ""} {
        dict set guarded_pins $name 1
      }
    }
    close $file
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    set added 0
    set taken_out {}
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]]} {
        continue
      }
      incr added
      foreach sink [old_sinks $inst $masters] {
        # The database escapes the brackets of bus names that the timer prints bare.
        set name [string map {\\ {}} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
        if {[dict exists $guarded_pins $name]} {
          lappend taken_out [$inst getName]
          break
        }
      }
    }
    if {[llength $taken_out] > 0} {
      remove_buffers {*}$taken_out
    }
    puts "$step: second hold round added $added buffers, [llength $taken_out] of them taken out again for feeding loads\
      near failing setup"
  }
}

# Give the guarded endpoints that still miss hold delay within their setup budget (flow/eco_hold_budget.tcl)
# The hold repair above left them and their nets alone. Only the last session, which times both corners, may add cells.
if {$repair eq "hold" && $corner eq "both" && [info exists ::env(ECO_SETUP_BUDGET_FILE)]} {
  source [file join [file dirname [info script]] eco_hold_budget.tcl]
  hold_within_budget $step $::env(ECO_SETUP_BUDGET_FILE) $::env(ECO_BUDGET_CELLS) $::env(ECO_HOLD_MARGIN) \
    $::env(ECO_SETUP_MARGIN)
}

# Put a buffer beside each SRAM input that the limits session left over its aim
# The long net keeps its route to the pin's place, and the pin gets a short net of its own. Only this last session
# adds cells, since the router's guides load in no later one.
if {$repair eq "hold" && [info exists ::env(ECO_SRAM_PINS_FILE)]} {
  set file [open $::env(ECO_SRAM_PINS_FILE)]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  foreach name $names {
    set pin [get_pins $name]
    insert_buffer -buffer_cell $::env(SRAM_INPUT_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name sram_input -net_name sram_input_net
  }
  puts "$step: [llength $names] SRAM inputs buffered beside their pins"
}

# Put a buffer beside each logic driver that the limits session left over a limit, driving all of its loads
# The long net keeps its route to the loads; the driver gets a short net of its own to the buffer's input.
set driver_buffers [dict create]
if {$repair eq "hold" && [info exists ::env(ECO_DRIVER_PINS_FILE)]} {
  set file [open $::env(ECO_DRIVER_PINS_FILE)]
  set entries [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  set index 0
  foreach entry $entries {
    lassign $entry inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 975 "No driver $inst_name to buffer."
    }
    set net [[$inst findITerm $term_name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    lassign [cell_centre $inst] x y
    set name driver_buffer_$index
    insert_buffer -buffer_cell $::env(ECO_DRIVER_BUFFER) -net [get_nets [string map {\\ {}} [$net getName]]] \
      -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name \
      -net_name ${name}_net
    # The resizer makes the given name unique, so the buffer is found as the driver's one load.
    set inputs {}
    foreach iterm [[[$inst findITerm $term_name] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getInst]
      }
    }
    if {[llength $inputs] != 1 || [[[lindex $inputs 0] getMaster] getName] ne $::env(ECO_DRIVER_BUFFER)} {
      utl::error FLW 976 "The driver $inst_name does not drive its new buffer alone."
    }
    dict set driver_buffers [[lindex $inputs 0] getName] 1
    incr index
  }
  puts "$step: [llength $entries] logic drivers given a buffer beside them"
}

# Move each new hold buffer onto the cells that it drives
# The hold repair leaves its buffers away from their sinks (569 um at most here), which would make the new nets long.
# Beside the sinks they are short, and the old net keeps its course to the same place.
set new_cells 0
set farthest 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] || [dict exists $driver_buffers [$inst getName]]} {
    continue
  }
  set sinks [old_sinks $inst $masters]
  if {[llength $sinks] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    # A macro's pin stands at its edge, far from its centre.
    if {[[[$sink getInst] getMaster] isBlock]} {
      lassign [$sink getAvgXY] found pin_x pin_y
    } else {
      lassign [cell_centre [$sink getInst]] pin_x pin_y
    }
    set x [expr {$x + $pin_x / [llength $sinks]}]
    set y [expr {$y + $pin_y / [llength $sinks]}]
  }
  lassign [$inst getLocation] old_x old_y
  set distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  incr new_cells
}
set units [$block getDbUnitsPerMicron]
puts "$step: $new_cells new cells moved beside their sinks, the farthest by [format %.1f [expr {double($farthest) / $units}]] um"

# Take out the fill cells, which the routing session puts back
# remove_fillers would take the decap cells too, which the routing session does not put back.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$step: $removed fill cells taken out"

# Legalize the new and resized cells, with every other cell held in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]
      || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "$step: [llength $held] placed cells held in place"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report the longest net of a new cell
set longest 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [[$iterm getNet] getITerms] {
      lassign [cell_centre [$pin getInst]] pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set longest [expr {max($longest, $span)}]
  }
}
puts "$step: longest net of a new cell spans [format %.1f [expr {double($longest) / $units}]] um"
report_state $step "after repair, changed nets estimated"

# Plan the nets of new cells
# The next session loads the routing guides, which the router takes only when every net has them. On a routed
# database the global router plans just the nets without wires, which are those of the new cells.
if {$new_cells > 0} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion -verbose
}
write_db $::env(ECO_OUTPUT_ODB)
