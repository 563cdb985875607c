# Spare-cell groups

# Take the project's wire parasitics again
# The flow's placement step reads the platform's values directly, ahead of this hook.
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the rooms that the floorplan reserved
# They are the placement blockages two rows high, which no other step makes.
set rooms {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDY] == 2 * $row_height} {
    lappend rooms [list $blockage [$box xMin] [$box yMin]]
  }
}
if {![llength $rooms]} {
  utl::error FLW 950 "No spare-cell rooms found."
}

# Fill each room with one group, two rows of cells
# Every input is tied low, with at most eight loads on each tie cell, and the outputs stay open. A metal-only ECO
# can then reconnect them. The flop is left free of dont_touch, which would stop the clock tree builder.
set lower_row {sg13g2_dfrbpq_1 flop sg13g2_tielo tie_a}
set upper_row {sg13g2_nand2_1 nand_a sg13g2_nand2_1 nand_b sg13g2_nor2_1 nor_a sg13g2_nor2_1 nor_b
  sg13g2_inv_1 inv sg13g2_mux2_1 mux sg13g2_tielo tie_b}
set tie_a_loads {flop mux inv}
set group 0
set cells 0
foreach room $rooms {
  lassign $room blockage x0 y0
  odb::dbBlockage_destroy $blockage
  set prefix spare_$group
  foreach {row cell_list} [list 0 $lower_row 1 $upper_row] {
    set x $x0
    set y [expr {$y0 + $row * $row_height}]
    set orient ""
    foreach site_row [$block getRows] {
      set row_box [$site_row getBBox]
      if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] > $x} {
        set orient [$site_row getOrient]
      }
    }
    if {$orient eq ""} {
      utl::error FLW 951 "No row under spare group $group at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um."
    }
    foreach {master_name role} $cell_list {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      incr cells
    }
  }

  # Tie the inputs
# The nets take a suffix, since a Verilog netlist can't give a wire and an instance one name.
  foreach tie {tie_a tie_b} {
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    [[$block findInst ${prefix}_$tie] findITerm L_LO] connect $net
  }
  foreach role {flop nand_a nand_b nor_a nor_b inv mux} {
    set tie [expr {$role in $tie_a_loads ? "tie_a" : "tie_b"}]
    set net [$block findNet ${prefix}_${tie}_net]
    foreach iterm [[$block findInst ${prefix}_$role] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  incr group
}

# Join the supplies, then keep the spares as they are
# dont_touch would stop global_connect too, so it comes last.
global_connect
for {set index 0} {$index < $group} {incr index} {
  foreach role {tie_a tie_b nand_a nand_b nor_a nor_b inv mux} {
    set_dont_touch [get_cells spare_${index}_$role]
  }
  set_dont_touch [get_nets "spare_${index}_tie_a_net spare_${index}_tie_b_net"]
}
puts "spares: $cells cells in $group groups"
