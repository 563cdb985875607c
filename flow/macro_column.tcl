# Macro column

# Collect the line-buffer macros in bank order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 14} {
  utl::error FLW 920 "Expected 14 line-buffer macros, found [llength $banks]."
}

# Measure a macro, a row and the core
set master [[$block findInst [lindex $banks 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Stack the pairs on whole rows
# Each pair faces one channel of whole rows between its pin edges. The pair pitch is rounded up to whole rows,
# and that remainder is the gap left between the back-to-back edges of neighbouring pairs.
set halo $::env(MACRO_PIN_HALO)
set channel [expr {$::env(CHANNEL_ROWS) * $row_height}]
set pair_height [expr {2 * $macro_height + 2 * $halo + $channel}]
set pair_pitch [expr {ceil($pair_height / $row_height - 1e-6) * $row_height}]
set pairs [expr {[llength $banks] / 2}]
set column_height [expr {$pairs * $pair_pitch - ($pair_pitch - $pair_height)}]
if {$column_height > $core_height} {
  utl::error FLW 921 [format "The macro column needs %.1f um, the core is %.1f um tall." $column_height $core_height]
}

# Centre the column vertically, west of the core's middle
set first_channel [expr {$core_y + round(($core_height - ($pairs - 1) * $pair_pitch - $channel) / 2.0 / $row_height) * $row_height}]
set column_x [expr {$core_x + round($::env(MACRO_COLUMN_WEST) / $site_width) * $site_width}]
if {$column_x + $macro_width / 2.0 > $core_x + double([$core dx]) / $dbu / 2.0} {
  utl::error FLW 922 "The macro column does not lie in the west half of the core."
}

# Place each pair: the lower bank flipped so that its pins face up, the upper bank upright
for {set pair 0} {$pair < $pairs} {incr pair} {
  set channel_y [expr {$first_channel + $pair * $pair_pitch}]
  set lower [lindex $banks [expr {2 * $pair}]]
  set upper [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name $lower -orientation MX -location [list $column_x [expr {$channel_y - $halo - $macro_height}]]
  place_macro -macro_name $upper -orientation R0 -location [list $column_x [expr {$channel_y + $channel + $halo}]]
  puts [format "macro column: channel %d at y %.2f to %.2f between %s and %s" $pair $channel_y [expr {$channel_y + $channel}] $lower $upper]
}
puts [format "macro column: %.2f um tall, pair pitch %.2f um, %.2f um between back-to-back edges" $column_height $pair_pitch [expr {$pair_pitch - $pair_height}]]
