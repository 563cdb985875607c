# Repair on the routed database, one mode a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] netlist_queries.tcl]
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set mode $::env(ECO_MODE)

# Record every net's pins and places before the first edit
# The routing session compares them afterwards and reroutes only the nets that changed.
if {$mode eq "extract"} {
  set signatures [open $::env(ECO_SIGNATURES) w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    puts $signatures [list [$net getName] [net_signature $net]]
  }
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
puts "eco $mode: $joined supply pins joined"

# Extract the routed wires and read the mode's constraints
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# Extraction rewrites the router's patches in the database, so it runs in a session of its own that writes only
# the parasitics, and the repair sessions read them back.
if {$mode eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}
read_spef $::env(ECO_SPEF)
puts "eco $mode: before repair"
report_worst_slack -max
report_worst_slack -min
set_dont_use $::env(DONT_USE_CELLS)

if {$mode eq "func"} {
  # Take out the fill cells, which the routing session puts back
  # remove_fillers would take the decap cells too, which the routing session does not put back.
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco $mode: $removed fill cells taken out"

  # Repair slew, load and fanout with the test pins released
  # Constants hold scan_en and test_mode in every mode's constraints, and the repair passes over a constant net.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design -verbose
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  # Split clock nets that drive more than eight loads
  # The kit's fanout limit of eight binds clock nets too, and the tree builder's top levels can exceed it.
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set half [lrange $loads [expr {[llength $loads] / 2}] end]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $half \
      -buffer_name clock_split -net_name clock_split_net
    puts "eco func: [$net getName] split, [llength $half] of [llength $loads] loads moved behind a buffer"
  }

  # Leave the divided clocks' paths out, as after the tree
  set laser_ports [get_ports {las_r[*] las_g[*] las_b[*] las_valid}]
  set_false_path -to $laser_ports
  set_false_path -hold -to [get_clocks clk_half]
  repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,buffer" -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
  # Repair hold with the margin that routing left short
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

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
puts "eco $mode: [llength $held] placed cells held in place"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco $mode: after repair; nets that the repair created or split carry no parasitics here"
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUTPUT_ODB)
