# Antenna repair with a margin, after the flow's own repair on the global routes
# The flow's repair takes each net just under the limit on its global route. The detailed routes differ, and on the
# revision's fifth pass 189 nets broke the limit after detailed routing, where each round of repair cost another
# pass of the router over the whole die (about 30 minutes a round). Here every net within ANTENNA_RATIO_MARGIN
# percent of the limit gets its diodes before detailed routing; nets that still break it are left to the closure
# stage's antenna rounds (flow/eco_route.tcl).
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
