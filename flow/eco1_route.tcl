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
  set beside_copies 0
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  lappend lines "violation type: end"
  set sources {}
  set bbox {}
  foreach line $lines {
    if {[string match "violation type:*" $line]} {
      # Take the violation read so far
      if {[llength $sources]} {
        set found [dict create]
        set copy_only 0
        foreach source $sources {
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
          dict set found $name $net
          if {[$net isSpecial] && [clear_of_real_wiring $net $bbox]} {
            set copy_only 1
          }
        }
        if {$copy_only} {
          incr beside_copies
        } else {
          incr violations
          dict for {name net} $found {
            if {![$net isSpecial]} {
              dict set nets $name $net
            } elseif {[dict exists $::held_index [$net getName]]} {
              dict set held_offenders [$net getName] $net
            }
          }
        }
      }
      set sources {}
      set bbox {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      set sources [split [string trim $text]]
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> \
        x0 y0 x1 y1 layer]} {
      set bbox [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]]
    }
  }
  if {$beside_copies} {
    puts "eco1 route: $beside_copies violations lie only beside the widened copies of segments of nets with a\
      non-default rule, not at their wiring itself, and are left as they are"
  }
  if {$violations > 0 && [dict size $nets] + [dict size $held_offenders] == 0} {
    utl::error FLW 982 "Detailed routing left $violations violations that name no signal net."
  }
  return [list [dict values $nets] [dict values $held_offenders]]
}

# Whether a violation's box on a held net with a non-default rule lies clear of its real wiring
# The box must lie farther than the layer's minimum spacing from every real segment of the net on its layer, so
# that it can only be with the widened copy. The check session judges the real wiring without the copies.
proc clear_of_real_wiring {net bbox} {
  if {![dict exists $::real_clock_shapes [$net getName]] || [llength $bbox] != 5} {
    return 0
  }
  lassign $bbox layer_name x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL" || $layer_name ni {Metal2 Metal3 Metal4 Metal5}} {
    return 0
  }
  set margin [$layer getSpacing]
  foreach shape [dict get $::real_clock_shapes [$net getName]] {
    lassign $shape shape_layer sx0 sy0 sx1 sy1
    if {$shape_layer eq $layer_name && $x1 + $margin > $sx0 && $x0 - $margin < $sx1 && $y1 + $margin > $sy0 && \
        $y0 - $margin < $sy1} {
      return 0
    }
  }
  return 1
}

# A net's routing guides as lists, to be made again later
proc saved_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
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

# Changed nets that the connection session trimmed keep their wires and are held like the rest
set trimmed {}
dict for {name net} $changed {
  if {[$block findNet $name] ne "NULL" && [[$block findNet $name] getWire] ne "NULL"} {
    lappend trimmed $name
  }
}
puts "eco1 route: [llength $trimmed] changed nets keep their trimmed wires"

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
    dict set ::released_guides $name [saved_guides $net]
    odb::dbWire_destroy [$net getWire]
    lappend released $name
  }
  close $file
}
puts "eco1 route: [llength $released] nets released by earlier sessions to route again"

# Nets that only lost pins but could not keep their trimmed wires keep their guides of the first routing
# Those guides still reach every pin that such a net has, and a route in them keeps near the tracks that the net
# held in release 1.0. Routed from a plan of their own, three such test_mode nets took tracks beside the data nets of
# release 1.0's worst func setup path and added 20 fF of coupling to them.
set file [open $::env(ECO1_GUIDED_NETS)]
set guided 0
while {[gets $file name] >= 0} {
  if {$name eq "" || [dict exists $::released_guides $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
    utl::error FLW 996 "Net $name, to keep its guides, is not a net of the design with guides."
  }
  dict set ::released_guides $name [saved_guides $net]
  incr guided
}
close $file
puts "eco1 route: $guided nets that only lost pins keep their guides of the first routing"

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
# Keep the clock nets' non-default spacing
# The clock tree's trunks are routed with a non-default rule of twice the spacing (0.42 um on Metal2 to Metal5), so
# the tracks beside them were free, and a held net is held to the default spacing alone. On one result a scan_en net
# that was routed again took the free track beside the clock pad's buffer chain for 450 um, the chain's load rose
# by 28 fF, and the shift of the clock's arrival turned release 1.0's worst func setup path (+0.006 ns) into a
# miss. Each segment on Metal2 to Metal5 of a held net with a non-default rule therefore gets a copy widened on each
# side by the rule's spacing less the layer's, which the router keeps the default spacing from. The copy is cut
# where it comes within 1.5 um of a pin of a net to route, whose access it could block. The copies go with the
# held wiring when it is given back.
set route_names [concat [lmap name [dict keys $changed] {expr {$name in $trimmed ? [continue] : $name}}] $released]
set bin 10000
set pin_bins [dict create]
foreach name $route_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list [expr {[$box xMin] - 1500}] [expr {[$box yMin] - 1500}] [expr {[$box xMax] + 1500}] \
      [expr {[$box yMax] + 1500}]]
    for {set bx [expr {[lindex $pin 0] / $bin}]} {$bx <= [lindex $pin 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $pin 1] / $bin}]} {$by <= [lindex $pin 3] / $bin} {incr by} {
        dict lappend pin_bins "$bx $by" $pin
      }
    }
  }
}
# Pin windows of nets to route that a box overlaps, as intervals along its long side
proc pin_windows {x0 y0 x1 y1 horizontal} {
  global pin_bins bin
  set windows {}
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $pin_bins "$bx $by"]} {
        continue
      }
      foreach pin [dict get $pin_bins "$bx $by"] {
        lassign $pin px0 py0 px1 py1
        if {$x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1} {
          lappend windows [expr {$horizontal ? [list $px0 $px1] : [list $py0 $py1]}]
        }
      }
    }
  }
  return [lsort -integer -index 0 $windows]
}

# Pieces of a widened box that no pin window overlaps
proc keepout_pieces {x0 y0 x1 y1 horizontal} {
  set low [expr {$horizontal ? $x0 : $y0}]
  set high [expr {$horizontal ? $x1 : $y1}]
  set pieces {}
  foreach window [pin_windows $x0 $y0 $x1 $y1 $horizontal] {
    lassign $window window_low window_high
    if {$window_low > $low} {
      lappend pieces [list $low [expr {min($window_low, $high)}]]
    }
    set low [expr {max($low, $window_high)}]
  }
  if {$low < $high} {
    lappend pieces [list $low $high]
  }
  return [lmap piece $pieces {
    lassign $piece a b
    expr {$horizontal ? [list $a $y0 $b $y1] : [list $x0 $a $x1 $b]}
  }]
}

set keepout_layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
set keepouts 0
set keepouts_cut 0
set ::real_clock_shapes [dict create]

set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set clock [expr {$rule ne "NULL"}]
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
        if {$clock} {
          foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
            dict lappend ::real_clock_shapes [$net getName] \
              [list [$via_layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      } else {
        set layer [$shape getTechLayer]
        odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        if {$clock} {
          dict lappend ::real_clock_shapes [$net getName] \
            [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        set reach 0
        if {$rule ne "NULL" && $layer in $keepout_layers && [$rule getLayerRule $layer] ne "NULL"} {
          set reach [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
        }
        if {$reach > 0} {
          set horizontal [expr {[$shape getDX] >= [$shape getDY]}]
          if {$horizontal} {
            set box [list [$shape xMin] [expr {[$shape yMin] - $reach}] [$shape xMax] [expr {[$shape yMax] + $reach}]]
          } else {
            set box [list [expr {[$shape xMin] - $reach}] [$shape yMin] [expr {[$shape xMax] + $reach}] [$shape yMax]]
          }
          set pieces [keepout_pieces {*}$box $horizontal]
          foreach piece $pieces {
            odb::dbSBox_create $special $layer {*}$piece NONE
          }
          incr keepouts [llength $pieces]
          if {[llength $pieces] != 1 || $pieces ne [list $box]} {
            incr keepouts_cut
          }
        }
      }
      incr shapes
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      if {$clock} {
        dict lappend ::real_clock_shapes [$net getName] [list [[lindex $patch 0] getName] {*}[lrange $patch 1 4]]
      }
      odb::dbSBox_create $special {*}$patch NONE
      incr shapes
    }
  }
  set guides [saved_guides $net]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $wire detach
  $net setSpecial
  dict set ::held_index [$net getName] [list $net $wire $special $guides]
}
puts "eco1 route: [dict size $::held_index] nets held as special wiring, $shapes shapes"
puts "eco1 route: $keepouts widened copies of segments of nets with a non-default rule, $keepouts_cut segments cut\
  round pins of nets to route"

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

# Check the antenna rule on the trimmed nets, which were held during the routing
# A trimmed net has lost gates and metal; one over the ratio is released, so that the next session routes it
# with the antenna rounds above.
set over {}
foreach name $trimmed {
  if {$name in $released} {
    continue
  }
  set net [$block findNet $name]
  if {[check_antennas -net $name] > 0} {
    lappend over $name
  }
}
if {[llength $over] > 0} {
  set file [open $::env(ECO1_RELEASED_NETS) a]
  puts $file [join $over \n]
  close $file
  close [open $::env(ECO1_RELEASED_NETS).again w]
  utl::error FLW 987 "[llength $over] trimmed nets break the antenna rule; the next session routes them again:\
    [join $over {, }]"
}
puts "eco1 route: [llength [lmap name $trimmed {expr {$name in $released ? [continue] : $name}}]] trimmed nets\
  meet the antenna rule"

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
