# Routing of the repaired nets

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] netlist_queries.tcl]
read_db $::env(ECO_INPUT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Drop a net's wires, so that the global router plans it again
# In a session that starts from a routed database the global router plans only the nets without wires; its
# incremental mode rerouted none of the changed nets here, and the detailed router then followed their old guides.
proc reroute_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Plan the nets without wires, with the flow's layer settings
proc plan_unrouted {report} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $report
}

# Drop the wires of every net whose pins changed, then route those nets again
# A net that is new, or whose pins moved or were swapped, has wires that no longer fit it.
set before [dict create]
set signatures [open $::env(ECO_SIGNATURES)]
while {[gets $signatures line] >= 0} {
  dict set before [lindex $line 0] [lindex $line 1]
}
close $signatures
# Keep the rerouted nets off Metal4 over the SRAMs
# The macros' Metal4 supply pins and obstructions leave no path across them, but old guides led changed nets over
# them, and the detailed router then stayed stuck on shorts with the supplies. An
# obstruction over each macro for this session makes both routers go round; no signal wire of the first routing
# lies on Metal4 over a macro, and the obstructions are taken out again before the database is written.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend obstructions [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  reroute_net $net
  lappend changed $net
}
puts "eco route: [llength $changed] nets to route again"
plan_unrouted $::env(REPORTS_DIR)/congestion_eco.rpt

# Give each changed net its input guides back
# On the routed database the global router counts every kept wire against its gcells, and it found 332,000 fewer
# Metal2 and 284,000 fewer Metal3 gcell tracks than on the placed design, where the first plan's nets took 207,000
# and 186,000. East of the macro column it then found the lower layers full and sent changed nets round on Metal5:
# the fourth pass's net24695 (a buf_16 into A_BIST_ADDR[4] of banks 6 to 8) came back at 1898 um against 1172 um
# and missed the SRAM input slew limit. The detailed router has completed the input guides once already, so only
# new nets keep the new plan.
set input_guides [dict create]
set file [open $::env(ECO_GUIDES)]
while {[gets $file line] >= 0} {
  dict set input_guides [lindex $line 0] [lindex $line 1]
}
close $file

# Find the gcell grid and the routing layers' levels
set grid [$block getGCellGrid]
set grid_x [lindex [$grid getGridX] 0]
set grid_y [lindex [$grid getGridY] 0]
set gcell [expr {[lindex [$grid getGridX] 1] - $grid_x}]
set tech [ord::get_db_tech]
set layer_names [dict create]
set layer_levels [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    dict set layer_names [$layer getRoutingLevel] [$layer getName]
    dict set layer_levels [$layer getName] [$layer getRoutingLevel]
  }
}

# Box of the gcells from one column and row to another
proc gcell_span {column_a row_a column_b row_b} {
  global grid_x grid_y gcell
  return [list [expr {$grid_x + min($column_a, $column_b) * $gcell}] [expr {$grid_y + min($row_a, $row_b) * $gcell}] \
    [expr {$grid_x + (max($column_a, $column_b) + 1) * $gcell}] [expr {$grid_y + (max($row_a, $row_b) + 1) * $gcell}]]
}

# Extend guides to a pin outside them
# A resized or moved cell, or a hold buffer beside its sink, can leave a pin a few gcells from the input guides.
# The extension runs from the pin's gcell on Metal2 to the row of the nearest guide, then on Metal3 to it, and
# climbs to that guide's layer there.
proc extend_guides {boxes shape} {
  global grid_x grid_y gcell layer_names layer_levels
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set nearest {}
  foreach box $boxes {
    lassign $box layer via x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return {}
    }
    set near_x [expr {min(max($x, $x_min), $x_max - 1)}]
    set near_y [expr {min(max($y, $y_min), $y_max - 1)}]
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $near_x $near_y [dict get $layer_levels $layer]]
    }
  }
  lassign $nearest distance near_x near_y near_level
  set pin_column [expr {($x - $grid_x) / $gcell}]
  set pin_row [expr {($y - $grid_y) / $gcell}]
  set column [expr {($near_x - $grid_x) / $gcell}]
  set row [expr {($near_y - $grid_y) / $gcell}]
  set extension [list \
    [list Metal1 Metal2 {*}[gcell_span $pin_column $pin_row $pin_column $pin_row] 0 1 0] \
    [list Metal2 Metal3 {*}[gcell_span $pin_column $pin_row $pin_column $pin_row] 0 0 0] \
    [list Metal2 Metal2 {*}[gcell_span $pin_column $pin_row $pin_column $row] 0 0 0] \
    [list Metal2 Metal3 {*}[gcell_span $pin_column $row $pin_column $row] 0 0 0] \
    [list Metal3 Metal3 {*}[gcell_span $pin_column $row $column $row] 0 0 0]]
  set low [expr {min(3, $near_level)}]
  set high [expr {max(3, $near_level)}]
  for {set level $low} {$level <= $high} {incr level} {
    lappend extension [list [dict get $layer_names $level] [dict get $layer_names [expr {min($level + 1, $high)}]] \
      {*}[gcell_span $column $row $column $row] 0 0 0]
  }
  return $extension
}

# Replace the new plan of each net by its input guides, extended where needed
proc take_input_guides {nets} {
  global input_guides tech
  set taken 0
  set extended 0
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $input_guides $name] || [llength [dict get $input_guides $name]] == 0} {
      continue
    }
    set boxes [dict get $input_guides $name]
    set extensions {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      lappend extensions {*}[extend_guides $boxes [$term getBBox]]
    }
    if {[llength $extensions] > 0} {
      incr extended
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach box [concat $boxes $extensions] {
      lassign $box layer via x_min y_min x_max y_max congested to_term jumper
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
        [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
    incr taken
  }
  return [list $taken $extended]
}

lassign [take_input_guides $changed] taken extended
puts "eco route: $taken of [llength $changed] changed nets take their input guides, $extended of them extended to a pin"

# Route in rounds: where the router leaves violations, drop the wires of every net that they name, unchanged nets
# too, since an unchanged wire can block a moved pin, and route again. Then repair antennas the same way, in rounds
# until check_antennas finds no net over the ratio.
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
set rounds 0
set antenna_rounds 0
while {1} {
  file delete -force $report
  detailed_route {*}$route_args
  if {![file exists $report]} {
    utl::error FLW 963 "Detailed routing wrote no violation report."
  }
  set offenders [violation_nets $report]
  file copy -force $report $report.$antenna_rounds.$rounds
  if {[llength $offenders] > 0} {
    incr rounds
    if {$rounds > $::env(ECO_ROUTE_ROUNDS)} {
      utl::error FLW 962 "Detailed routing left violations on [llength $offenders] nets after $::env(ECO_ROUTE_ROUNDS) rounds of rerouting."
    }
    puts "eco route: round $rounds, [llength $offenders] nets in violations to route again"
    foreach net $offenders {
      reroute_net $net
    }
    plan_unrouted $::env(REPORTS_DIR)/congestion_eco_$rounds.rpt
    continue
  }

  # Check antennas on the clean routing
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$antenna_rounds.log]
  puts "eco route: antenna round $antenna_rounds, $antenna_nets nets over the ratio"
  if {$antenna_nets == 0} {
    break
  }
  if {$antenna_rounds == $::env(ECO_ANTENNA_ROUNDS)} {
    utl::error FLW 965 "$antenna_nets nets still break the antenna rule after $antenna_rounds rounds of repair."
  }
  incr antenna_rounds
  set rounds 0

  # Add diodes
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  # Aim 30% under the ratio, since each round costs a detailed route of the whole block
  repair_antennas -ratio_margin 30

  # Plan the nets of the new diodes afresh
  # The antenna repair reroutes them with the session's global router, which still holds the congestion of the
  # first plan, and the detailed router then refuses the guides (DRT-0352).
  set diode_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set diode_nets [$net getName] $net
      }
    }
  }
  if {[dict size $diode_nets] == 0} {
    utl::error FLW 966 "Antenna repair placed no diode on the $antenna_nets nets over the ratio."
  }
  puts "eco route: antenna round $antenna_rounds, [dict size $diode_nets] nets with new diodes to route again"
  foreach net [dict values $diode_nets] {
    reroute_net $net
  }

  # Plan every net without wires, and give those of the input their guides back
  # The antenna repair leaves more nets without wires than those it gave diodes (81 for 8 in the first round on the
  # fourth pass), and the global router would send those round as well.
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      lappend unrouted $net
    }
  }
  plan_unrouted $::env(REPORTS_DIR)/congestion_eco_antenna_$antenna_rounds.rpt
  lassign [take_input_guides $unrouted] taken extended
  puts "eco route: antenna round $antenna_rounds, $taken replanned nets take their input guides, $extended of them extended to a pin"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Put back the fill and join the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  utl::error FLW 960 "The ECO left nets unrouted."
}
write_db $::env(ECO_OUTPUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT_ODB)].sdc
