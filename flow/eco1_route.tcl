# Metal-only ECO 1: routing of the changed nets

read_db $::env(ECO1_INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Record the cells, so that the session can prove it changed none
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $places]
}
set cells_before [cell_places]

# Nets without wires
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Plan the nets without wires, with the flow's layer settings
# A released net gets its guides of the first routing back, which led to a clean route before. A plan of its own
# led one SRAM address net into a spacing violation at its macro pin in every round.
proc plan_unrouted {report} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $report
  set block [ord::get_db_block]
  dict for {name guides} $::released_guides {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer x_min y_min x_max y_max congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
}

# Nets named in a detailed-routing violation report
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set held_offenders [dict create]
  set violations 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 981 "Violation report names net $name, which the design does not have."
      }
      if {![$net isSpecial]} {
        dict set nets $name $net
      } elseif {[dict exists $::held_index [$net getName]]} {
        dict set held_offenders [$net getName] $net
      }
    }
  }
  close $file
  if {$violations > 0 && [dict size $nets] + [dict size $held_offenders] == 0} {
    utl::error FLW 982 "Detailed routing left $violations violations that name no signal net."
  }
  return [list [dict values $nets] [dict values $held_offenders]]
}

# Read the nets that the connection session changed
set changed [dict create]
set file [open $::env(ECO1_CHANGED_NETS)]
while {[gets $file name] >= 0} {
  dict set changed $name 1
}
close $file
set unrouted [unrouted_nets]
foreach net $unrouted {
  if {![dict exists $changed [$net getName]]} {
    utl::error FLW 983 "Net [$net getName] has no wires but was not changed."
  }
}
puts "eco1 route: [llength $unrouted] changed nets to route"

# Read the held nets that an earlier session released
# The router reads the design once in a session, so a net that was special there can't be routed in it. A session
# that finds a held net in a violation names it in this list and stops, and the next session routes it with the
# changed nets.
set released {}
set ::released_guides [dict create]
if {[file exists $::env(ECO1_RELEASED_NETS)]} {
  set file [open $::env(ECO1_RELEASED_NETS)]
  while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 990 "Released net $name is not a routed net of the design."
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set ::released_guides $name $guides
    odb::dbWire_destroy [$net getWire]
    lappend released $name
  }
  close $file
}
puts "eco1 route: [llength $released] nets released by earlier sessions to route again"

# Hold every other net's wiring as special wiring
# The detailed router rips up and reroutes whatever lies in its way, and on this database a first trial moved
# unchanged nets beside the changed ones and broke the antenna rule on three of them. A special net is an obstacle
# that the router never touches, so each routed net that the ECO leaves alone has its wire detached and its shapes
# copied into special boxes for the routing, and gets its own wire and routing guides back afterwards. The guides
# are taken off meanwhile, since the router stops on a guide of a net that it does not route.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set ::held_index [dict create]

# Read the router's minimum-area patches from the DEF writer
# The path iterator gives a wire's segments and vias but not its patches, and neither binding of the wire
# decoder returns a patch's offsets. Without them the router laid new wires too close to held patches.
set def_file $::env(RESULTS_DIR)/eco1_held.def
set patch_file $::env(RESULTS_DIR)/eco1_held_patches.tsv
write_def $def_file
puts [exec python3 [file join [file dirname [info script]] def_patches.py] $def_file $patch_file]
set patches [dict create]
set file [open $patch_file]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name layer x0 y0 x1 y1
  if {[$tech findLayer $layer] eq "NULL"} {
    utl::error FLW 979 "The patch file names layer $layer, which the technology does not have."
  }
  dict lappend patches $name [list [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}
close $file
file delete $def_file
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      odb::dbSBox_create $special {*}$patch NONE
      incr shapes
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    odb::dbGuide_destroy $guide
  }
  $wire detach
  $net setSpecial
  dict set ::held_index [$net getName] [list $net $wire $special $guides]
}
puts "eco1 route: [dict size $::held_index] nets held as special wiring, $shapes shapes"

# Give a held net its wire and guides back
proc restore {entry} {
  lassign $entry net wire special guides
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x_min y_min x_max y_max congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  dict unset ::held_index [$net getName]
}

# Clear the stored access points
# The router computes them again. Writing them back over those of the first routing crashed it once the held nets
# were special. The SRAMs keep theirs, since the router's new access to their pins broke the spacing to the macro.
proc clear_access_points {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    if {[$master isBlock]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}

# Widen a net's guides by a number of gcells on every side
# The global router sees none of the held wiring, so a guide can lead through a gcell that the held wires and the
# grid's via stacks leave no room in, and the detailed router, which keeps to the guides, then fails there in every
# round. A wider guide lets it go round.
proc widen_guides {net gcells} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set margin [expr {$gcells * $step}]
  set die [$block getDieArea]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set wide [odb::new_Rect [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
      [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]]
    set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $wide [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
}

# Lift a net's guides above one of its pins
# A jump to a higher layer beside the gate keeps the long wire of a lower layer off the gate until that higher
# layer is made, which is how a metal-only change meets the antenna rule. The global router's own jumpers missed
# here, since the detailed routes round the held wiring are far longer than its plan. Within a window of gcells
# around the pin, the guides on Metal2 and Metal3 are cut out, except over the gcells of the net's pins, and
# Metal4 and Metal5 guides a gcell wider take their place.
proc lift_guides {net iterm reach} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set die [$block getDieArea]
  set box [$iterm getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2) / $step}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2) / $step}]
  set window [list [expr {max([$die xMin], ($column - $reach) * $step)}] [expr {max([$die yMin], ($row - $reach) * $step)}] \
    [expr {min([$die xMax], ($column + $reach + 1) * $step)}] [expr {min([$die yMax], ($row + $reach + 1) * $step)}]]
  lassign $window x0 y0 x1 y1
  set low_layers [list [$tech findLayer Metal2] [$tech findLayer Metal3]]

  # Gcells of the net's pins inside the window keep every layer
  set pin_cells {}
  foreach term [$net getITerms] {
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend pin_cells [list [expr {$x / $step * $step}] [expr {$y / $step * $step}]]
    }
  }

  # Cut the low guides out of the window
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set g [$guide getBox]
    if {$layer ni $low_layers || [$g xMax] <= $x0 || [$g xMin] >= $x1 || [$g yMax] <= $y0 || [$g yMin] >= $y1} {
      continue
    }
    set pieces {}
    if {[$g xMin] < $x0} { lappend pieces [list [$g xMin] [$g yMin] $x0 [$g yMax]] }
    if {[$g xMax] > $x1} { lappend pieces [list $x1 [$g yMin] [$g xMax] [$g yMax]] }
    if {[$g yMin] < $y0} { lappend pieces [list [expr {max([$g xMin], $x0)}] [$g yMin] [expr {min([$g xMax], $x1)}] $y0] }
    if {[$g yMax] > $y1} { lappend pieces [list [expr {max([$g xMin], $x0)}] $y1 [expr {min([$g xMax], $x1)}] [$g yMax]] }
    set via_layer [$guide getViaLayer]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    foreach piece $pieces {
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$piece] $congested
    }
  }

  # Give each pin's gcell a stack, and the window the upper layers
  foreach cell $pin_cells {
    lassign $cell x y
    foreach {name above} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5} {
      odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $above] \
        [odb::new_Rect $x $y [expr {$x + $step}] [expr {$y + $step}]] 0
    }
  }
  set wide [odb::new_Rect [expr {max([$die xMin], $x0 - $step)}] [expr {max([$die yMin], $y0 - $step)}] \
    [expr {min([$die xMax], $x1 + $step)}] [expr {min([$die yMax], $y1 + $step)}]]
  foreach {name above} {Metal4 Metal5 Metal5 Metal5} {
    odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $above] $wide 0
  }
  puts "eco1 route: guides of [$net getName] lifted within $reach gcells of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Route in rounds
# Violations send the changed nets that they name back to the global router. An antenna violation is mended by a
# jump to a higher layer beside the gate, since a metal-only change may not add a diode.
set report $::env(REPORTS_DIR)/eco1_route_drc.rpt
set route_args [list -output_drc $report -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS) -verbose 1]
set rounds 0
set antenna_rounds 0
plan_unrouted $::env(REPORTS_DIR)/eco1_congestion.rpt
while {1} {
  file delete -force $report
  clear_access_points
  detailed_route {*}$route_args
  if {![file exists $report]} {
    utl::error FLW 984 "Detailed routing wrote no violation report."
  }
  lassign [violation_nets $report] offenders blockers
  file copy -force $report $report.$antenna_rounds.$rounds
  if {[llength $offenders] + [llength $blockers] > 0} {
    incr rounds

    # Release each held net in a violation, for the next session
    # A wire that was laid over a pin while the pin was unconnected (a spare cell's output) can leave the router
    # no access to it, and no wider guide helps. Such a net is routed again too, and counts among the rerouted
    # nets.
    if {[llength $blockers] > 0} {
      set file [open $::env(ECO1_RELEASED_NETS) a]
      foreach net $blockers {
        puts $file [$net getName]
      }
      close $file
      close [open $::env(ECO1_RELEASED_NETS).again w]
      utl::error FLW 991 "[llength $blockers] held nets lie in violations with changed nets; the next session routes\
        them again: [join [lmap net $blockers {$net getName}] {, }]"
    }
    if {$rounds > $::env(ECO1_ROUTE_ROUNDS)} {
      utl::error FLW 985 "Detailed routing left violations on [llength $offenders] changed nets after\
        $::env(ECO1_ROUTE_ROUNDS) rounds."
    }
    puts "eco1 route: round $rounds, [llength $offenders] changed nets in violations to route again, with guides\
      $rounds gcells wider"
    foreach net $offenders {
      odb::dbWire_destroy [$net getWire]
    }
    plan_unrouted $::env(REPORTS_DIR)/eco1_congestion_$rounds.rpt
    foreach net $offenders {
      widen_guides $net $rounds
    }
    continue
  }

  # Check antennas on the nets routed here, the only ones that are not special
  set antenna_report $::env(REPORTS_DIR)/eco1_antennas_$antenna_rounds.log
  set count [check_antennas -report_file $antenna_report]
  set violating {}
  set violating_pins [dict create]
  set file [open $antenna_report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [$block findNet $name]
      lappend violating $net
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> instance pin]} {
      set pending_pin [[$block findInst $instance] findITerm $pin]
    } elseif {[string match *VIOLATED* $line] && [info exists pending_pin]} {
      dict set violating_pins [$net getName] [$pending_pin getName] $pending_pin
    }
  }
  close $file
  if {[llength $violating] != $count} {
    utl::error FLW 992 "The antenna report names [llength $violating] nets, and check_antennas counted $count."
  }
  puts "eco1 route: antenna round $antenna_rounds, [llength $violating] routed nets over the ratio:\
    [join [lmap net $violating {$net getName}] {, }]"
  if {[llength $violating] == 0} {
    break
  }
  if {$antenna_rounds == $::env(ECO1_ANTENNA_ROUNDS)} {
    utl::error FLW 986 "[llength $violating] nets still break the antenna rule after $antenna_rounds rounds of jumpers."
  }
  incr antenna_rounds
  set rounds 0

  # Drop the violating nets' wires, plan them again and lift them above each violating pin
  foreach net $violating {
    odb::dbWire_destroy [$net getWire]
  }
  plan_unrouted $::env(REPORTS_DIR)/eco1_congestion_antenna_$antenna_rounds.rpt
  foreach net $violating {
    foreach iterm [dict values [dict get $violating_pins [$net getName]]] {
      lift_guides $net $iterm [expr {$antenna_rounds + 1}]
    }
  }
}

# Give the held nets their wires back
foreach entry [dict values $::held_index] {
  restore $entry
}

# Prove that no cell was added, removed, moved or resized
if {[cell_places] ne $cells_before} {
  utl::error FLW 988 "The routing session changed the cells."
}
if {[llength [unrouted_nets]] > 0} {
  utl::error FLW 989 "The ECO left [llength [unrouted_nets]] nets unrouted."
}
set file [open $::env(ECO1_REROUTED_NETS) w]
puts $file [join [lsort [concat [dict keys $changed] $released]] \n]
close $file
puts "eco1 route: [dict size $changed] changed nets and [llength $released] released nets routed, every other net's\
  wiring held, no cell changed"
write_db $::env(ECO1_OUTPUT_ODB)
