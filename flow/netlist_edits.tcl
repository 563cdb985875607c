# Netlist edits at the floorplan

source [file join [file dirname [info script]] netlist_queries.tcl]

set block [ord::get_db_block]
set test_mode [pad_core_net test_mode]
set scan_enable [pad_core_net scan_en]

# Open the synthesized clock gates in test mode
# Synthesis tied their test enable low, which would stop the shift clock behind them.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [$inst findITerm SCE]
  set tie [[[$enable getNet] getFirstOutput] getInst]
  if {[[$tie getMaster] getName] ne [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
    continue
  }
  $enable disconnect
  $enable connect $test_mode
  if {[llength [[[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] getNet] getITerms]] == 1} {
    odb::dbInst_destroy $tie
  }
  incr opened
}
puts "scan: $opened synthesized clock gates take test_mode as their test enable"

# Swap every flop for its scan twin and connect the scan enables
# This has to come before the power grid, which makes scan_replace fail on this kit.
scan_replace
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    $enable connect $scan_enable
    incr flops
  }
}
puts "scan: $flops scan flops on scan_en"

# Drop the checks on the new scan inputs, as the functional constraints do once the scan flops exist
set_disable_timing -from CLK -to SCD [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]

# Give the divider's clock its own net
# The net from the pulse_phase divider to the test clock mux starts clk_half and also carries pulse_phase to the
# datapath. Rebuffering it makes OpenSTA fail an assertion in its required-time search, so the data loads move
# behind a buffer and the divider, the mux and the buffer keep that net to themselves, untouched.
set register_outputs {}
foreach pin [all_registers -output_pins] {
  lappend register_outputs [get_full_name $pin]
}
foreach mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *u_mux] {
  set clock_input [get_pins [get_full_name $mux]/A0]
  set divider_net [get_nets -of_objects $clock_input]
  set driver [get_pins -of_objects $divider_net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_full_name $driver] ni $register_outputs} {
    continue
  }
  set loads {}
  foreach pin [get_pins -of_objects $divider_net -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $clock_input]} {
      lappend loads $pin
    }
  }
  if {[llength $loads]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $divider_net -load_pins $loads -buffer_name pulse_phase_data_buffer
  }
  set_dont_touch $divider_net
  puts "netlist: [get_full_name $divider_net] drives only the clk_half mux and a buffer for [llength $loads] data loads"
}
