# Scan flops and clock-gate test enables

source [file join [file dirname [info script]] pads.tcl]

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
