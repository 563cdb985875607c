# Floorplan and scan targets

source [file join $::env(DESIGN_DIR) netlist_queries.tcl]

# Targets
set max_die_area 6769035.0
set target_utilization 52.0
set utilization_tolerance 1.0
set max_pin_halo 10.0
set scan_chains 24
set decap_share 4.0
set spare_reach 150.0
set top_signal_layer Metal5

set failures 0
proc verdict {passed message} {
  if {$passed} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
puts "check: floorplan $floorplan_odb"
puts "check: placed design $placed_odb"

# Utilization at the floorplan: cells and macros over the core, decap left out
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || [regexp {^sg13g2_(decap|fill)} [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
verdict [expr {$die_area <= $max_die_area}] \
  [format "the die is %.0f x %.0f um, %.0f um2 (at most %.0f)" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_area $max_die_area]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization at the floorplan is %.2f%% (target %.0f%% within %.0f)" $utilization $target_utilization $utilization_tolerance]
odb::dbDatabase_destroy $floorplan

# Everything else on the placed design
read_db $placed_odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Keep-outs: the rows nearest each macro's pin edge
# A macro's pin edge is the edge nearest its signal pins.
verdict [expr {$::env(MACRO_PIN_HALO) <= $max_pin_halo}] "the pin-edge halo setting is $::env(MACRO_PIN_HALO) um (at most $max_pin_halo)"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
proc pin_edge {macro} {
  set box [$macro getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set sum [expr {$sum + [[$iterm getBBox] yMin]}]
      incr count
    }
  }
  return [expr {$sum / $count > ([$box yMin] + [$box yMax]) / 2.0 ? "top" : "bottom"}]
}
foreach macro $macros {
  set box [$macro getBBox]
  set edge [pin_edge $macro]
  set nearest ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      verdict 0 "row [$row getName] runs under [$macro getName]"
    }
    set gap [expr {$edge eq "top" ? [$row_box yMin] - [$box yMax] : [$box yMin] - [$row_box yMax]}]
    if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
      set nearest $gap
    }
  }
  verdict [expr {$nearest ne "" && $nearest <= $max_pin_halo * $dbu}] \
    [format "[$macro getName] keeps %.2f um free at its %s pin edge" [expr {$nearest eq "" ? -1 : double($nearest) / $dbu}] $edge]
}

# Macros: legal, a column of flipped pairs facing their channels, west of the middle and centred vertically
verdict [expr {[llength $macros] == 14}] "[llength $macros] macros (14 planned)"
set previous ""
for {set i 0} {$i < [llength $macros]} {incr i} {
  set macro [lindex $macros $i]
  set box [$macro getBBox]
  set expected [expr {$i % 2 ? "R0" : "MX"}]
  set facing [expr {$i % 2 ? "bottom" : "top"}]
  verdict [expr {[$macro getOrient] eq $expected && [pin_edge $macro] eq $facing}] \
    "[$macro getName] is [$macro getOrient] with its pins on the [pin_edge $macro] edge (expected $expected, $facing)"
  verdict [expr {[$macro getPlacementStatus] in {FIRM LOCKED} && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] \
    "[$macro getName] is fixed inside the core on the manufacturing grid"
  if {$previous ne ""} {
    set gap [expr {[$box yMin] - [[$previous getBBox] yMax]}]
    if {$i % 2} {
      verdict [expr {$gap >= 0}] [format "channel of %.2f um between [$previous getName] and [$macro getName]" [expr {double($gap) / $dbu}]]
    } else {
      verdict [expr {$gap >= 0 && $gap < $row_height}] \
        [format "back-to-back gap of %.2f um between [$previous getName] and [$macro getName] (under one row)" [expr {double($gap) / $dbu}]]
    }
  }
  set previous $macro
}
set column_bottom [[[lindex $macros 0] getBBox] yMin]
set column_top [[[lindex $macros end] getBBox] yMax]
set offset [expr {($column_bottom + $column_top) / 2.0 - ([$core yMin] + [$core yMax]) / 2.0}]
verdict [expr {abs($offset) <= $row_height}] [format "the column's centre lies %.2f um from the core's" [expr {$offset / $dbu}]]
set column_middle [expr {([[[lindex $macros 0] getBBox] xMin] + [[[lindex $macros 0] getBBox] xMax]) / 2.0}]
verdict [expr {$column_middle < ([$core xMin] + [$core xMax]) / 2.0}] "the column lies in the west half of the core"

# Room for decap and spare cells: the decap share of the row area, and a reserved spare group near every flop
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
}
set decap_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_decap} [[$inst getMaster] getName]]} {
    set decap_area [expr {$decap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
verdict [expr {100.0 * $decap_area / $row_area >= $decap_share}] \
  [format "decap covers %.2f%% of the row area (at least %.0f%%)" [expr {100.0 * $decap_area / $row_area}] $decap_share]
set groups {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend groups [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set farthest 0.0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest 1e12
  foreach group $groups {
    set nearest [expr {min($nearest, hypot($x - [lindex $group 0], $y - [lindex $group 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
verdict [expr {[llength $groups] > 0 && $farthest <= $spare_reach * $dbu}] \
  [format "%d spare-cell groups reserved, every flop within %.1f um of one (at most %.0f)" [llength $groups] [expr {$farthest / $dbu}] $spare_reach]

# Pin sides: each pad on its side, in order, apart from its neighbours
set listed {}
foreach {side names} [list west $::env(IO_WEST_PINS) east $::env(IO_EAST_PINS) north $::env(IO_NORTH_PINS) south $::env(IO_SOUTH_PINS)] {
  set positions {}
  set on_side 1
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict 0 "pad $name is missing"
      continue
    }
    lappend listed $name
    set box [$inst getBBox]
    switch $side {
      west {set on_side [expr {$on_side && [$box xMax] <= [$core xMin]}]; lappend positions [list [$box yMin] [$box yMax] $name]}
      east {set on_side [expr {$on_side && [$box xMin] >= [$core xMax]}]; lappend positions [list [$box yMin] [$box yMax] $name]}
      north {set on_side [expr {$on_side && [$box yMin] >= [$core yMax]}]; lappend positions [list [$box xMin] [$box xMax] $name]}
      south {set on_side [expr {$on_side && [$box yMax] <= [$core yMin]}]; lappend positions [list [$box xMin] [$box xMax] $name]}
    }
  }
  verdict $on_side "every $side pad lies on the $side side"
  set sorted [lsort -integer -index 0 $positions]
  set order_kept [expr {[lmap item $sorted {lindex $item 2}] eq [lmap item $positions {lindex $item 2}]}]
  verdict $order_kept "the $side pads follow the pad table's order"
  set apart 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    if {[lindex $sorted $i 0] <= [lindex $sorted [expr {$i - 1}] 1]} {
      set apart 0
      puts "  [lindex $sorted [expr {$i - 1}] 2] abuts [lindex $sorted $i 2]"
    }
  }
  verdict $apart "no two $side pads abut, so an I/O filler separates each supply pad from its neighbours"
}
set unlisted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] && [regexp {^sg13g2_IOPad} [$master getName]] && [$inst getName] ni $listed} {
    puts "  [$inst getName] is in no side's list"
    incr unlisted
  }
}
verdict [expr {$unlisted == 0}] "every pad is in a side's list"

# Scan: every flop a scan flop, chains from the video pads to the laser pads
set flops 0
set plain 0
set falling {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  incr flops
  if {[$inst findITerm SCD] eq "NULL"} {
    puts "  [$inst getName] ([$master getName]) is no scan flop"
    incr plain
  }
}
verdict [expr {$flops > 0 && $plain == 0}] "$flops flops, $plain of them without scan"

set inputs {}
set outputs {}
foreach color {r g b} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend inputs "vid_$color\[$bit\]"
    lappend outputs "las_$color\[[expr {$bit + 2}]\]"
  }
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [pad_core_net [lindex $inputs $chain]]
  set length 0
  set seen_rising 0
  set ordered 1
  set tail ""
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set inverted [lindex [clock_source [$next findITerm CLK]] 1]
    if {!$inverted} {
      set seen_rising 1
    } elseif {$seen_rising} {
      set ordered 0
    }
    set tail $next
    set net [[$next findITerm Q] getNet]
  }
  set reaches 0
  if {$tail ne ""} {
    set frontier [list $net]
    set target [pad_core_net [lindex $outputs $chain]]
    for {set depth 0} {$depth < 4 && !$reaches} {incr depth} {
      set next_frontier {}
      foreach item $frontier {
        if {$item eq $target} {
          set reaches 1
        }
        foreach iterm [$item getITerms] {
          if {[$iterm isInputSignal]} {
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next_frontier [$output getNet]
              }
            }
          }
        }
      }
      set frontier $next_frontier
    }
  }
  incr chained $length
  verdict [expr {$length > 0 && $reaches && $ordered && ![first_stage $tail]}] \
    "chain $chain: [lindex $inputs $chain] to [lindex $outputs $chain], $length flops, falling edges first, ending on no synchronizer's first stage"
}
verdict [expr {$chained == $flops}] "the chains hold $chained of $flops flops"

# Routing layers: signals on Metal1 to Metal5
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] "the flow routes signals up to $::env(MAX_ROUTING_LAYER) (target $top_signal_layer)"
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "no signal wire lies above $top_signal_layer"

if {$failures} {
  utl::error FLW 960 "$failures floorplan and scan checks failed."
}
puts "check: every floorplan and scan check passed"
