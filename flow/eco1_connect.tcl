# ECO 1: clock-gate test enables

source [file join [file dirname [info script]] netlist_queries.tcl]
source [file join [file dirname [info script]] eco1_trim.tcl]
read_db $::env(ECO1_INPUT_ODB)
set block [ord::get_db_block]
set test_mode [pad_core_net test_mode]
set scan_enable [pad_core_net scan_en]
set max_loads 8
set report [open $::env(ECO1_REPORT) w]

# Cell and pin kinds
proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [master_name $inst]]
}

proc is_diode {inst} {
  return [string match sg13g2_antenna* [master_name $inst]]
}

proc is_bank_gate {inst} {
  return [string match *.u_clock_gate.u_gate [$inst getName]]
}

proc is_gate_test_pin {iterm} {
  return [expr {[master_name [$iterm getInst]] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "SCE"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of a buffer tree, root first
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $nets
}

# Mark the test_mode nets whose whole subtree feeds only clock gates' test pins
# Such a subtree moves to the scan_en tree at its root buffer, once the bank gates' pins have left it. It must
# keep at least one synthesized gate, so that its buffers still drive something. Children come after parents in
# the list, so a walk from the end sees every child first.
set test_nets [tree_nets $test_mode]
set pure [dict create]
set synthesized [dict create]
foreach net [lreverse $test_nets] {
  set only_gates 1
  set count 0
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set child [[output_net $inst] getName]
      set only_gates [expr {$only_gates && [dict get $pure $child]}]
      incr count [dict get $synthesized $child]
    } elseif {[is_gate_test_pin $iterm]} {
      if {![is_bank_gate $inst]} {
        incr count
      }
    } else {
      set only_gates 0
    }
  }
  dict set synthesized [$net getName] $count
  dict set pure [$net getName] [expr {$only_gates && $count > 0}]
}

# List the pins to move: subtree roots, single test pins of synthesized gates, and the bank gates' test pins
set subtree_roots {}
set gate_pins {}
foreach net $test_nets {
  if {[dict get $pure [$net getName]]} {
    continue
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      if {[dict get $pure [[output_net $inst] getName]]} {
        lappend subtree_roots $iterm
      }
    } elseif {[is_gate_test_pin $iterm] && ![is_bank_gate $inst]} {
      lappend gate_pins $iterm
    }
  }
}
set bank_pins {}
foreach inst [$block getInsts] {
  if {[master_name $inst] eq "sg13g2_slgcp_1" && [is_bank_gate $inst]} {
    lappend bank_pins [$inst findITerm SCE]
  }
}

# Count the gates on the test_mode tree, so that none is missed
set gates_total 0
set gates_in_subtrees 0
foreach inst [$block getInsts] {
  if {[master_name $inst] eq "sg13g2_slgcp_1"} {
    incr gates_total
  }
}
foreach iterm $subtree_roots {
  incr gates_in_subtrees [dict get $synthesized [[output_net [$iterm getInst]] getName]]
}
set gates_moved [expr {$gates_in_subtrees + [llength $gate_pins] + [llength $bank_pins]}]
puts "eco1: $gates_total clock gates; [llength $subtree_roots] test_mode subtrees hold $gates_in_subtrees synthesized\
  gates' test pins, [llength $gate_pins] more sit on nets with other loads, and there are [llength $bank_pins] bank gates"
if {$gates_moved != $gates_total || [llength $bank_pins] != 14} {
  utl::error FLW 970 "The test_mode tree reaches $gates_moved of $gates_total clock gates' test pins, with\
    [llength $bank_pins] bank gates."
}

# Check that each bank gate drives only its macro's two clock pins, through one buffer
# A scan flop behind a bank gate would lose its shift clock once the gate is held closed in shift.
foreach iterm $bank_pins {
  set gate [$iterm getInst]
  set sinks {}
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach load [loads $net] {
      if {![is_buffer [$load getInst]]} {
        lappend sinks "[master_name [$load getInst]]/[[$load getMTerm] getName]"
      }
    }
  }
  if {[lsort $sinks] ne [list RM_IHPSG13_1P_256x48_c2_bm_bist/A_BIST_CLK RM_IHPSG13_1P_256x48_c2_bm_bist/A_CLK]} {
    utl::error FLW 971 "Bank gate [$gate getName] drives $sinks, not its macro's two clock pins alone."
  }
}
puts "eco1: each bank gate drives only its macro's A_CLK and A_BIST_CLK"

# Pick the net of a tree nearest to a point among those with room for the loads, by its nearest pin
proc nearest_net {root point count} {
  global max_loads
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach net [tree_nets $root] {
    if {[llength [loads $net]] + $count > $max_loads} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 972 "No net of the [$root getName] tree has room for $count more loads."
  }
  return [list $best $best_distance]
}

# Record every net whose pins change, with the pins that it had before
set changed [dict create]
set pins_before [dict create]
proc touch {net} {
  global changed pins_before
  if {![dict exists $changed [$net getName]]} {
    dict set pins_before [$net getName] [$net getITerms]
  }
  dict set changed [$net getName] $net
}

# Move one input pin to another net
proc move_pin {iterm net what} {
  global report
  set old [$iterm getNet]
  touch $old
  touch $net
  $iterm disconnect
  $iterm connect $net
  puts $report "$what [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
}

# Re-root each test-pin subtree on the nearest scan_en net
foreach iterm $subtree_roots {
  lassign [nearest_net $scan_enable [pin_point $iterm] 1] net distance
  move_pin $iterm $net "subtree [format %.1f [expr {$distance / 1000.0}]] um:"
}

# Rewire the remaining test pins of synthesized gates one by one
foreach iterm $gate_pins {
  lassign [nearest_net $scan_enable [pin_point $iterm] 1] net distance
  move_pin $iterm $net "gate [format %.1f [expr {$distance / 1000.0}]] um:"
}

# Pair each bank gate with the nearest spare group for its tie-low net
# Each channel holds two bank gates and two groups, one each side of the macro column; each gate takes the nearer
# group that no other gate has taken.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_mux$} [$inst getName] -> index]} {
    lappend groups [list $index {*}[$inst getLocation]]
  }
}

proc group_distance {gate group} {
  lassign [$gate getLocation] x y
  lassign $group index group_x group_y
  return [expr {abs($group_x - $x) + abs($group_y - $y)}]
}

proc by_height {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

set bank_gates [lsort -command by_height [lmap iterm $bank_pins {$iterm getInst}]]
set tie_groups [dict create]
set free_groups $groups
foreach gate $bank_gates {
  set choices [lsort -real -index 0 [lmap group $free_groups {list [group_distance $gate $group] $group}]]
  dict set tie_groups [$gate getName] [lindex $choices 0 1 0]
  set free_groups [lsearch -all -inline -not -exact $free_groups [lindex $choices 0 1]]
}

# Functional part of the ECO: two new gates beside each bank gate
# The metal-only form of this change (runs/eco1_metal_change.rst) built the bank gate's enable, the functional
# enable AND NOT scan_en, from three spare cells of the group beside the bank; the enable's half-cycle path then
# gained about 230 um of wire and two gates, and func setup at the slow corner missed on three banks with every
# choice of the group's cells. A single sg13g2_nor2b_1 after the synthesized gate still added 0.16 to 0.21 ns, and
# the enable path of banks 2 and 5 then missed by up to 0.106 ns in the project's own func constraints, which
# charge half-cycle paths with the clock's duty-cycle and pad losses. The synthesized enable is a NAND2B of the
# enable register (A_N) and the inverted BIST enable register (B): A_N OR the inverter's input. Two sg13g2_nor2_1
# now take the place of fill cells beside the bank gate: the first NORs the NAND2B's A_N net with the inverter's
# input, and the second NORs that with scan_en and drives GATE, so that the gate's enable is
# (enable OR BIST enable) AND NOT scan_en through two single-stage gates. The NAND2B is left in place with its
# output unconnected. No start cell moves. The fill and decap cells under the new gates are removed, and a run of
# them whose widths add up to the gates' widths exactly is chosen, so that no gap needs new fill. Decap counts as
# fill here, which takes a little off the 4% of decap.
set tech [ord::get_db_tech]
set nor_master [[ord::get_db] findMaster sg13g2_nor2_1]
set new_masters [list $nor_master $nor_master]
set new_width [expr {[$nor_master getWidth] * [llength $new_masters]}]
set reach 40000
set clearance 300

proc is_fill {inst} {
  return [regexp {^sg13g2_(fill|decap)_} [master_name $inst]]
}

# Fill cells near the bank gates, by row, in order along the row
set x_low [expr {[tcl::mathfunc::min {*}[lmap gate $bank_gates {[$gate getBBox] xMin}]] - $reach}]
set x_high [expr {[tcl::mathfunc::max {*}[lmap gate $bank_gates {[$gate getBBox] xMax}]] + $reach}]
proc near_a_gate {box} {
  global bank_gates reach
  foreach gate $bank_gates {
    set gate_box [$gate getBBox]
    if {abs([$box xMin] - [$gate_box xMin]) <= $reach && abs([$box yMin] - [$gate_box yMin]) <= $reach} {
      return 1
    }
  }
  return 0
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst] && [near_a_gate [$inst getBBox]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
  }
}

# Wiring of other nets on Metal1 and Metal2 near the bank gates
# A Metal1 shape (a wire or a via's bottom) within the new gate's box, or nearer than the clearance beside it,
# rules the place out, since it would short or crowd the gate's own Metal1. A Metal2 shape over one of its pins
# costs, since that net would have to be routed again for the pin to be reached.
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set covering {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape xMax] < $x_low || [$shape xMin] > $x_high || ![near_a_gate $shape]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer eq $metal1 || $layer eq $metal2} {
        lappend covering [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $layer $net]
      }
    }
  }
}

# The new gates' pin boxes, relative to the run's lower left corner, for the orientations of the rows (R0, or MX
# mirrored in the cells' height)
proc pin_boxes {orient} {
  global new_masters
  set boxes {}
  set offset 0
  foreach master $new_masters {
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set x0 [expr {$offset + [$geometry xMin]}]
          set x1 [expr {$offset + [$geometry xMax]}]
          if {$orient eq "R0"} {
            lappend boxes [list $x0 [$geometry yMin] $x1 [$geometry yMax]]
          } elseif {$orient eq "MX"} {
            lappend boxes [list $x0 [expr {$height - [$geometry yMax]}] $x1 [expr {$height - [$geometry yMin]}]]
          } else {
            utl::error FLW 980 "A row of orientation $orient is not handled."
          }
        }
      }
    }
    incr offset [$master getWidth]
  }
  return $boxes
}

# Price a place: none if Metal1 of another net is in the way, else the distance to the gate's enable pin and
# 100 um for each net with Metal2 over a pin
proc place_cost {gate x y x_end orient} {
  global covering metal1 metal2 clearance nor_master new_width
  set height [$nor_master getHeight]
  set blockers [dict create]
  set pins {}
  foreach box [pin_boxes $orient] {
    lassign $box box_x0 box_y0 box_x1 box_y1
    lappend pins [list [expr {$x + $box_x0}] [expr {$y + $box_y0}] [expr {$x + $box_x1}] [expr {$y + $box_y1}]]
  }
  foreach shape $covering {
    lassign $shape x0 y0 x1 y1 layer net
    if {$layer eq $metal1} {
      if {$x1 > $x - $clearance && $x0 < $x_end + $clearance && $y1 > $y && $y0 < $y + $height} {
        return ""
      }
    } else {
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1} {
          dict set blockers [$net getName] 1
        }
      }
    }
  }
  lassign [pin_point [$gate findITerm GATE]] gate_x gate_y
  set distance [expr {abs($x + $new_width / 2 - $gate_x) + abs($y + $height / 2 - $gate_y)}]
  return [expr {$distance + 100000 * [dict size $blockers]}]
}

# Choose each gate's place: runs of abutting fill and decap cells of the new gates' width
set taken [dict create]
set removed_fill {}
set added_cells {}
proc choose_place {gate} {
  global rows new_width taken
  set best {}
  set best_cost {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set first 0} {$first < [llength $cells]} {incr first} {
      set width 0
      set run {}
      for {set last $first} {$last < [llength $cells]} {incr last} {
        lassign [lindex $cells $last] cell_x0 cell_x1 name orient
        if {($last > $first && $cell_x0 != [lindex $cells [expr {$last - 1}] 1]) || [dict exists $taken $name]} {
          break
        }
        lappend run [list $name $orient]
        incr width [expr {$cell_x1 - $cell_x0}]
        if {$width >= $new_width} {
          break
        }
      }
      if {$width != $new_width} {
        continue
      }
      set x [lindex $cells $first 0]
      set orient [lsort -unique [lmap cell $run {lindex $cell 1}]]
      if {[llength $orient] != 1} {
        continue
      }
      set cost [place_cost $gate $x $y [expr {$x + $new_width}] $orient]
      if {$cost ne "" && ($best_cost eq "" || $cost < $best_cost)} {
        set best [list $x $y $orient [lmap cell $run {lindex $cell 0}]]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 977 "No run of fill cells near [$gate getName] has room for the new gates."
  }
  return [list {*}$best $best_cost]
}

# Hold each bank gate closed in shift with its new gates
# The gate's enable becomes the functional enable AND NOT scan_en, from the new gates beside it, and its test pin
# moves to the nearest spare group's tie-low net, so that nothing opens the gate in shift.
set used_spares {}
set bypassed {}
foreach gate $bank_gates {
  regexp {g_bank\\?\[(\d+)\\?\]} [$gate getName] -> bank
  set where "bank $bank:"
  set index [dict get $tie_groups [$gate getName]]
  set tie_a [$block findNet spare_${index}_tie_a_net]
  if {[$tie_a getFirstOutput] eq "NULL" || [master_name [[$tie_a getFirstOutput] getInst]] ne "sg13g2_tielo"} {
    utl::error FLW 973 "Spare group $index has no tie-low cell on its net [$tie_a getName]."
  }
  set tie_cell [[$tie_a getFirstOutput] getInst]
  # The tie cell and its net carry dont_touch, which a connection can't be made under; both get it back once the
  # test pin is on the net
  $tie_cell setDoNotTouch 0
  $tie_a setDoNotTouch 0
  lappend used_spares [$tie_cell getName]

  # The synthesized enable: a NAND2B that drives GATE alone, its B from an inverter
  set gate_pin [$gate findITerm GATE]
  set enable [$gate_pin getNet]
  set combine [[$enable getFirstOutput] getInst]
  if {[master_name $combine] ne "sg13g2_nand2b_1" || [llength [loads $enable]] != 1} {
    utl::error FLW 993 "Bank gate [$gate getName]'s enable [$enable getName] is not a NAND2B's output with GATE as\
      its only load."
  }
  set register_net [[$combine findITerm A_N] getNet]
  set inverter [[[[$combine findITerm B] getNet] getFirstOutput] getInst]
  if {![regexp {^sg13g2_inv_} [master_name $inverter]]} {
    utl::error FLW 994 "The NAND2B [$combine getName]'s B comes from [$inverter getName], not an inverter."
  }
  set bist_net [[lindex [input_pins $inverter] 0] getNet]

  # Take the fill cells' place
  lassign [choose_place $gate] x y orient run cost
  foreach name $run {
    set inst [$block findInst $name]
    dict set taken $name 1
    lappend removed_fill $name
    puts $report "$where removed $name [master_name $inst] at [$inst getLocation] [$inst getOrient]"
    odb::dbInst_destroy $inst
  }
  set cells {}
  set cell_x $x
  foreach master $new_masters role {enable_nor shift_hold} {
    set name eco1_bank_${bank}_$role
    set cell [odb::dbInst_create $block $master $name]
    $cell setOrient $orient
    $cell setLocation $cell_x $y
    $cell setPlacementStatus FIRM
    foreach supply {VDD VSS} {
      set net [[$gate findITerm $supply] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 978 "Bank gate [$gate getName] has no $supply net to copy."
      }
      [$cell findITerm $supply] connect $net
    }
    lappend added_cells $name
    lappend cells $cell
    puts $report "$where added $name [$master getName] at $cell_x $y $orient"
    incr cell_x [$master getWidth]
  }
  lassign $cells first second
  puts $report "$where the run of fill cells costs [format %.1f [expr {$cost / 1000.0}]] um"

  # Tie the test pin low
  move_pin [$gate findITerm SCE] $tie_a $where
  $tie_cell setDoNotTouch 1
  $tie_a setDoNotTouch 1

  # The first gate NORs the enable register's net with the BIST enable before its inverter
  foreach pin {A B} net [list $register_net $bist_net] {
    touch $net
    [$first findITerm $pin] connect $net
    puts $report "$where [$first getName]/$pin on [$net getName]"
  }
  set enable_low [odb::dbNet_create $block bank_${bank}_enable_n]
  touch $enable_low
  [$first findITerm Y] connect $enable_low

  # The second NORs that with scan_en and drives the bank gate's enable pin
  [$second findITerm A] connect $enable_low
  lassign [nearest_net $scan_enable [pin_point [$second findITerm B]] 1] net distance
  touch $net
  [$second findITerm B] connect $net
  puts $report "$where [$second getName]/B on [$net getName], [format %.1f [expr {$distance / 1000.0}]] um"
  set gated [odb::dbNet_create $block bank_${bank}_gate_enable]
  touch $gated
  [$second findITerm Y] connect $gated
  move_pin $gate_pin $gated $where

  # The synthesized NAND2B keeps its inputs and loses its output net, which has no other pin
  dict unset changed [$enable getName]
  [$combine findITerm Y] disconnect
  if {[llength [$enable getITerms]] || [llength [$enable getBTerms]]} {
    utl::error FLW 995 "The bypassed enable net [$enable getName] still has pins."
  }
  lappend bypassed [$enable getName]
  puts $report "$where [$combine getName] left in place, its output net [$enable getName] removed"
  odb::dbNet_destroy $enable
  puts "eco1: bank $bank gate takes [join [lmap cell $cells {$cell getName}] { and }] at\
    [format {%.2f %.2f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] in place of [llength $run] fill cells, tie-low\
    from spare group $index"
}

# Check the connections
# Every gate's test pin must now sit on the scan_en tree or on a tie-low net, and no net of either tree may exceed
# the load limit.
set scan_names [lmap net [tree_nets $scan_enable] {$net getName}]
foreach inst [$block getInsts] {
  if {[master_name $inst] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {[is_bank_gate $inst]} {
    set ok [string match spare_*_tie_a_net [$net getName]]
  } else {
    set ok [expr {[$net getName] in $scan_names}]
  }
  if {!$ok} {
    utl::error FLW 974 "Gate [$inst getName] has its test pin on [$net getName]."
  }
}
foreach net [concat [tree_nets $scan_enable] [tree_nets $test_mode]] {
  if {[llength [loads $net]] > $max_loads} {
    utl::error FLW 975 "Net [$net getName] has [llength [loads $net]] loads."
  }
}
foreach net [tree_nets $test_mode] {
  if {[llength [loads $net]] == 0} {
    utl::error FLW 976 "test_mode net [$net getName] is left without loads."
  }
}

# Trim the wires of the nets that only lost pins (eco1_trim.tcl), and drop the wires of the others, so that the
# routing session routes them again
set names [lsort [dict keys $changed]]
set trim {}
foreach name $names {
  set net [dict get $changed $name]
  set before [dict get $pins_before $name]
  set gained [lmap iterm [$net getITerms] {expr {$iterm in $before ? [continue] : $iterm}}]
  if {[$net getWire] ne "NULL" && [llength $gained] == 0} {
    lappend trim $name
  }
}
set statements [dict create]
if {[llength $trim] > 0} {
  set def_file $::env(RESULTS_DIR)/eco1_trim.def
  set names_file $::env(RESULTS_DIR)/eco1_trim_nets.txt
  set routes_file $::env(RESULTS_DIR)/eco1_trim_routes.tsv
  write_def $def_file
  set file [open $names_file w]
  puts $file [join $trim \n]
  close $file
  puts [exec python3 [file join [file dirname [info script]] def_routes.py] $def_file $names_file $routes_file]
  set file [open $routes_file]
  while {[gets $file line] >= 0} {
    set items [split $line \t]
    dict lappend statements [lindex $items 0] [lrange $items 1 end]
  }
  close $file
  file delete $def_file $names_file $routes_file
}
set trimmed {}
set guided {}
set list [open $::env(ECO1_CHANGED_NETS) w]
foreach name $names {
  set net [dict get $changed $name]
  if {$name in $trim} {
    set lost [lmap iterm [dict get $pins_before $name] {
      expr {[$iterm getNet] eq $net ? [continue] : $iterm}
    }]
    set lines [dict get $statements $name]
    if {[llength $lines] == 1 && [string match unsupported* [lindex $lines 0 0]]} {
      set reason "an unread statement ([lindex $lines 0 0])"
    } else {
      set reason [trim_wire $net $lost $lines]
    }
    if {$reason eq "" && [$net getWire] ne "NULL" && [check_antennas -net $name] > 0} {
      set reason "the trimmed wire breaks the antenna rule, having lost gates"
    }
    if {$reason eq ""} {
      lappend trimmed $name
      puts $report "trimmed: $name keeps its wire without the branches to [join [lmap iterm $lost {$iterm getName}] {, }]"
    } else {
      puts $report "routed again: $name lost pins only, but $reason; it keeps its routing guides"
      lappend guided $name
    }
  }
  if {$name ni $trimmed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list
set list [open $::env(ECO1_GUIDED_NETS) w]
puts $list [join $guided \n]
close $list
puts "eco1: [llength $trimmed] of [llength $trim] nets that only lost pins keep their wires trimmed, the others their\
  routing guides"
set list [open $::env(ECO1_USED_SPARES) w]
puts $list [join $used_spares \n]
close $list
set list [open $::env(ECO1_CELLS) w]
puts $list [join [concat [lmap name $added_cells {list added $name}] [lmap name $removed_fill {list removed $name}]] \n]
close $list
close $report
puts "eco1: [llength $names] nets changed their pins, [expr {[llength $names] - [llength $trimmed]}] of them lose their\
  wires, [llength $bypassed] bypassed enable nets removed: [expr {[llength $names] + [llength $bypassed]}] nets in the plan"
write_db $::env(ECO1_OUTPUT_ODB)
