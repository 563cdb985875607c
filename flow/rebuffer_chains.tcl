# Buffer chains after timing repair

# Find the rebuffer cells that repair_timing strung in chains
# On this kit it strings dozens of sg13g2_buf_1 along a critical path, each adding its own delay.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set fed [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
  set feeds 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      set feeds 1
    }
  }
  if {$fed || $feeds} {
    lappend chained [$inst getName]
  }
}

# Remove the chains and size the gates on what still fails, then legalize
# remove_buffers with no argument would strip every buffer, the clock tree's too, so it runs only on a found chain.
puts "repair: [llength $chained] rebuffer cells in chains"
if {[llength $chained]} {
  remove_buffers {*}[get_cells $chained]
  estimate_parasitics -placement
  repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp
  detailed_placement
  estimate_parasitics -placement
}
report_wns
report_tns
