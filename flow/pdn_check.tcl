# Supply connections

# Stop when a supply net is open or a supply pin is left off the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 930 "$unconnected supply pins are on no net."
}
puts "supply: every supply pin is on a net, and VDD and VSS pass check_power_grid"
