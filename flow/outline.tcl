# Die and core outline

# Sum the synthesized cells and macros
# Buffers from ABC are left out, since the floorplan removes them, and each flop counts at the area of its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isPad] || [regexp {^sg13g2_buf_} $name]} {
    continue
  }
  if {[regsub {^sg13g2_(dfrbpq?_\d)$} $name {sg13g2_s\1} scan_name]} {
    set master [$db findMaster $scan_name]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the die height from the west and east pad rows
set corner_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set side_pads [expr {max([llength $::env(IO_WEST_PINS)], [llength $::env(IO_EAST_PINS)])}]
set die_height [expr {2 * $corner_depth + $side_pads * $::env(IO_WIDTH) + ($side_pads + 1) * $::env(IO_PAD_GAP)}]

# Fit whole rows between the pad rows, leaving room for the core ring
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_edge [expr {$corner_depth + $::env(PAD_TO_CORE)}]
set core_x [expr {ceil($core_edge / $site_width) * $site_width}]
set core_y [expr {ceil($core_edge / $row_height) * $row_height}]
set rows [expr {int(floor(($die_height - 2 * $core_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]

# Size the core width for the target utilization
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {ceil($core_x + $core_width + $core_edge)}]
set north_span [expr {max([llength $::env(IO_NORTH_PINS)], [llength $::env(IO_SOUTH_PINS)]) * ($::env(IO_WIDTH) + $::env(IO_PAD_GAP))}]
if {$north_span > $die_width - 2 * $corner_depth} {
  utl::error FLW 901 "The north and south pads need [format %.0f $north_span] um but the die is [format %.0f $die_width] um wide."
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "outline: %.0f um2 of cells (%d flops at scan area), %.0f um2 of macros" $cell_area $flops $macro_area]
puts [format "outline: core %.2f x %.2f um for %s%% utilization, die %.0f x %.0f um" $core_width $core_height $::env(CORE_UTILIZATION_TARGET) $die_width $die_height]
