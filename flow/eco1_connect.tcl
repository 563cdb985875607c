# Metal-only ECO 1: clock-gate test enables

source [file join [file dirname [info script]] netlist_queries.tcl]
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

# Record every net whose pins change
set changed [dict create]
proc touch {net} {
  global changed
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

# Pair each bank gate with a spare group
# Each channel holds two bank gates and two groups, one each side of the macro column. Of the two pairings, the one
# with the shorter enable wiring is taken.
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

set bank_gates [lmap iterm $bank_pins {$iterm getInst}]
set pairs {}
set free_groups $groups
foreach gate [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $bank_gates] {
  set choices [lsort -real -index 0 [lmap group $free_groups {list [group_distance $gate $group] $group}]]
  lappend pairs [list $gate [lindex $choices 0 1] [lindex $choices 1 1]]
  set free_groups [lsearch -all -inline -not -exact $free_groups [lindex $choices 0 1]]
}
set chosen {}
for {set index 0} {$index < [llength $pairs]} {incr index 2} {
  lassign [lindex $pairs $index] gate_a near_a
  lassign [lindex $pairs [expr {$index + 1}]] gate_b near_b
  set straight [expr {[group_distance $gate_a $near_a] + [group_distance $gate_b $near_b]}]
  set crossed [expr {[group_distance $gate_a $near_b] + [group_distance $gate_b $near_a]}]
  if {$crossed < $straight} {
    lappend chosen [list $gate_a $near_b] [list $gate_b $near_a]
  } else {
    lappend chosen [list $gate_a $near_a] [list $gate_b $near_b]
  }
}

# Find the wiring of other nets on Metal1, Via1 and Metal2 over the spare groups
# An output pin of a spare cell was unconnected, so the first routing may have laid another net's Metal2 wire over
# it, which leaves no access to the pin without routing that net again. The cells of each group are therefore
# chosen among those whose output is free.
set group_boxes {}
foreach pair $chosen {
  set index [lindex $pair 1 0]
  foreach role {inv nand_a nand_b nor_a nor_b} {
    lappend group_boxes [[$block findInst spare_${index}_$role] getBBox]
  }
}
set x_low [tcl::mathfunc::min {*}[lmap box $group_boxes {$box xMin}]]
set x_high [tcl::mathfunc::max {*}[lmap box $group_boxes {$box xMax}]]
set low_layers [list [[ord::get_db_tech] findLayer Metal1] [[ord::get_db_tech] findLayer Metal2]]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set covering {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [string match spare_*_tie_?_net [$net getName]]} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape xMax] < $x_low || [$shape xMin] > $x_high} {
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
      if {$layer ni $low_layers} {
        continue
      }
      foreach box $group_boxes {
        if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
          lappend covering [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
          break
        }
      }
    }
  }
}

# Price the wires of other nets that lie over a cell's output pin
# Each such net would have to be routed again. One that reaches an SRAM pin costs ten, since the router could not
# route one of those again beside its macro without a spacing violation.
proc cover_cost {inst} {
  global covering
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    foreach shape $covering {
      lassign $shape x0 y0 x1 y1 net
      if {$x1 > [$pin xMin] && $x0 < [$pin xMax] && $y1 > [$pin yMin] && $y0 < [$pin yMax]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set cost 0
  foreach net [dict values $nets] {
    set weight 1
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        set weight 10
      }
    }
    incr cost $weight
  }
  return $cost
}

# Choose a group's inverter, combining NAND and driver with the least wiring over their outputs
# The combining gate must be a NAND. An inverter is the group's inverter, or a NAND or NOR with its inputs joined.
# Among choices of equal cost, the first in the order below is taken.
proc choose_cells {index} {
  set block [ord::get_db_block]
  set best {}
  set best_cost {}
  foreach combine {nand_a nand_b} {
    set others [lsearch -all -inline -not -exact {inv nand_a nand_b nor_a nor_b} $combine]
    foreach invert $others {
      foreach drive $others {
        if {$drive eq $invert} {
          continue
        }
        set cost 0
        foreach role [list $invert $combine $drive] {
          incr cost [cover_cost [$block findInst spare_${index}_$role]]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $invert $combine $drive]
          set best_cost $cost
        }
      }
    }
  }
  if {$best_cost > 0} {
    puts "eco1: group $index's best choice of cells has other wiring over its outputs, cost $best_cost"
  }
  return $best
}

# Hold each bank gate closed in shift with its group's gates
# The gate's enable becomes the functional enable AND NOT scan_en: an inverter inverts scan_en, a NAND combines it
# with the enable, and a second inverter drives GATE. These are faster than the group's multiplexer on this
# half-cycle path. The gate's test pin moves to the group's tie-low net, so nothing opens the gate in shift.
set used_spares {}
foreach pair $chosen {
  lassign $pair gate group
  set index [lindex $group 0]
  regexp {g_bank\\?\[(\d+)\\?\]} [$gate getName] -> bank
  lassign [choose_cells $index] invert_role combine_role drive_role
  set invert [$block findInst spare_${index}_$invert_role]
  set combine [$block findInst spare_${index}_$combine_role]
  set drive [$block findInst spare_${index}_$drive_role]
  set tie_a [$block findNet spare_${index}_tie_a_net]
  set tie_b [$block findNet spare_${index}_tie_b_net]
  foreach net [list $tie_a $tie_b] {
    if {[$net getFirstOutput] eq "NULL" || [master_name [[$net getFirstOutput] getInst]] ne "sg13g2_tielo"} {
      utl::error FLW 973 "Spare group $index has no tie-low cell on its net [$net getName]."
    }
  }
  set tie_cell [[$tie_a getFirstOutput] getInst]
  foreach object [list $invert $combine $drive $tie_cell $tie_a $tie_b] {
    $object setDoNotTouch 0
  }
  lappend used_spares [$invert getName] [$combine getName] [$drive getName] [$tie_cell getName]

  set gate_pin [$gate findITerm GATE]
  set enable [$gate_pin getNet]
  set scan_low [odb::dbNet_create $block bank_${bank}_scan_en_n]
  set enable_low [odb::dbNet_create $block bank_${bank}_gate_enable_n]
  set gated [odb::dbNet_create $block bank_${bank}_gate_enable]
  foreach net [list $scan_low $enable_low $gated] {
    touch $net
  }
  set where "bank $bank, group $index:"

  # Tie the test pin low
  move_pin [$gate findITerm SCE] $tie_a $where

  # Invert scan_en
  set inputs [input_pins $invert]
  lassign [nearest_net $scan_enable [pin_point [lindex $inputs 0]] [llength $inputs]] net distance
  move_pin [lindex $inputs 0] $net "$where [format %.1f [expr {$distance / 1000.0}]] um:"
  foreach iterm [lrange $inputs 1 end] {
    move_pin $iterm $net $where
  }
  [$invert findITerm Y] connect $scan_low

  # Combine it with the enable
  move_pin [$combine findITerm A] $enable $where
  move_pin [$combine findITerm B] $scan_low $where
  [$combine findITerm Y] connect $enable_low

  # Drive the gate
  foreach iterm [input_pins $drive] {
    move_pin $iterm $enable_low $where
  }
  [$drive findITerm Y] connect $gated
  move_pin $gate_pin $gated $where
  puts $report "$where [$invert getName] inverts scan_en, [$combine getName] combines, [$drive getName] drives\
    [$gated getName]"
  puts "eco1: bank $bank gate [$gate getName] takes spare group $index, [format %.1f [expr {[group_distance $gate $group] / 1000.0}]] um away"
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

# Drop the wires of every changed net, so that the routing session routes them again
set names [lsort [dict keys $changed]]
set list [open $::env(ECO1_CHANGED_NETS) w]
foreach name $names {
  set net [dict get $changed $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list
set list [open $::env(ECO1_USED_SPARES) w]
puts $list [join $used_spares \n]
close $list
close $report
puts "eco1: [llength $names] nets changed their pins and lose their wires"
write_db $::env(ECO1_OUTPUT_ODB)
