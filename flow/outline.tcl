# Die and core outline

# Take the outline frozen with the RTL
# The die was sized at RTL freeze for 52% utilization of that netlist. Synthesis settings may change the netlist
# since, so the utilization that it gives inside the fixed core is reported here rather than the core resized.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core [split $::env(CORE_BOX)]
lassign $core core_x core_y core_right core_top

# Check that the north and south pads fit
set corner_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set north_span [expr {max([llength $::env(IO_NORTH_PINS)], [llength $::env(IO_SOUTH_PINS)]) * ($::env(IO_WIDTH) + $::env(IO_PAD_GAP))}]
if {$north_span > $die_width - 2 * $corner_depth} {
  utl::error FLW 901 "The north and south pads need [format %.0f $north_span] um but the die is [format %.0f $die_width] um wide."
}

# Check that the west and east pads fit
set side_pads [expr {max([llength $::env(IO_WEST_PINS)], [llength $::env(IO_EAST_PINS)])}]
set side_span [expr {2 * $corner_depth + $side_pads * $::env(IO_WIDTH) + ($side_pads + 1) * $::env(IO_PAD_GAP)}]
if {$side_span > $die_height} {
  utl::error FLW 902 "The west and east pads need [format %.0f $side_span] um but the die is [format %.0f $die_height] um high."
}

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

# Report the utilization of this netlist in the fixed core
set core_area [expr {($core_right - $core_x) * ($core_top - $core_y)}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y $core_right $core_top]
puts [format "outline: %.0f um2 of cells (%d flops at scan area), %.0f um2 of macros" $cell_area $flops $macro_area]
puts [format "outline: die %.0f x %.0f um, core %.2f x %.2f um, utilization %.2f%%" $die_width $die_height \
  [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
