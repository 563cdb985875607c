# Rows, spare-cell room and decap

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $::env(MACRO_SIDE_HALO) -halo_width_y $::env(MACRO_PIN_HALO)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]

# Find the channels between the macro pairs
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set macro_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $macro_boxes]

# Choose the spare-cell group sites
# Two groups sit in each channel, at a third and two thirds of its length, with one more in the rows just west and
# east of the column at the channel's height, against the column's halo. A square grid covers the rest of the core, with a pitch of the reach
# times the square root of two, so that no point is further than the reach. A grid point that falls on the macro
# column moves to the rows west and east of it, at the same height.
set column_west [[lindex $macro_boxes 0] xMin]
set column_east [[lindex $macro_boxes 0] xMax]
set side_halo [expr {round($::env(MACRO_SIDE_HALO) * $dbu)}]
set west_strip [expr {$column_west - $side_halo - round($::env(SPARE_GROUP_WIDTH) * $dbu)}]
set east_strip [expr {$column_east + $side_halo + round($::env(SPARE_GROUP_WIDTH) * $dbu)}]
set spots {}
for {set i 1} {$i < [llength $macro_boxes]} {incr i 2} {
  set below [lindex $macro_boxes [expr {$i - 1}]]
  set above [lindex $macro_boxes $i]
  set middle [expr {([$below yMax] + [$above yMin]) / 2}]
  foreach share {0.333 0.667} {
    lappend spots [list [expr {round([$below xMin] + $share * [$below getDX])}] $middle]
  }
}
set channel_groups [llength $spots]
for {set i 1} {$i < [llength $macro_boxes]} {incr i 2} {
  set middle [expr {([[lindex $macro_boxes [expr {$i - 1}]] yMax] + [[lindex $macro_boxes $i] yMin]) / 2}]
  lappend spots [list $west_strip $middle] [list $east_strip $middle]
}
set column_bottom [[lindex $macro_boxes 0] yMin]
set column_top [[lindex $macro_boxes end] yMax]
set pitch [expr {$::env(SPARE_REACH) * sqrt(2.0) * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set lines [expr {int(ceil([$core dy] / $pitch))}]
for {set j 0} {$j < $lines} {incr j} {
  set y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $lines)}]
  set moved 0
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}]
    if {$x > $column_west - $side_halo && $x < $column_east + $side_halo && $y > $column_bottom && $y < $column_top} {
      set moved 1
    } else {
      lappend spots [list $x $y]
    }
  }
  if {$moved} {
    lappend spots [list $west_strip $y] [list $east_strip $y]
  }
}

# Block each group's room, two rows high, on the row and site grid
# The spare cells are placed there after placement.
set group_width [expr {int(ceil($::env(SPARE_GROUP_WIDTH) * $dbu / $site_width)) * $site_width}]
# A grid point moved beside the column can land on a channel's room at the same height: keep only the first.
set group_boxes {}
foreach spot $spots {
  lassign $spot x y
  set x [expr {[$core xMin] + (($x - $group_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
  set x1 [expr {$x + $group_width}]
  set y1 [expr {$y + 2 * $row_height}]
  set overlaps 0
  foreach group $group_boxes {
    lassign $group gx0 gy0 gx1 gy1
    if {$x < $gx1 && $x1 > $gx0 && $y < $gy1 && $y1 > $gy0} {
      set overlaps 1
    }
  }
  if {!$overlaps} {
    odb::dbBlockage_create $block $x $y $x1 $y1
    lappend group_boxes [list $x $y $x1 $y1]
  }
}
puts [format "rows: %d spare-cell groups reserved, %d of them in channels, grid pitch %.1f um" [llength $group_boxes] $channel_groups [expr {$pitch / $dbu}]]

# Place decap cells along every row
# One sg13g2_decap_8 every spacing gives the decap share of the row area. Each row starts a quarter spacing further
# along than the one below, so that the cells do not line up, and cells that would fall on a spare group are left out.
set decap [[ord::get_db] findMaster sg13g2_decap_8]
set decap_width [$decap getWidth]
set spacing [expr {int(ceil($decap_width * 100.0 / $::env(DECAP_PERCENT) / $site_width)) * $site_width}]
set decaps 0
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {[$box xMin] + ($row_index % 4) * ($spacing / 4 / $site_width) * $site_width}]
  for {} {$x + $decap_width <= [$box xMax]} {set x [expr {$x + $spacing}]} {
    set free 1
    foreach group $group_boxes {
      lassign $group x0 y0 x1 y1
      if {$x < $x1 && $x + $decap_width > $x0 && [$box yMin] >= $y0 && [$box yMin] < $y1} {
        set free 0
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $decap "decap_${row_index}_$decaps"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      incr decaps
    }
  }
  incr row_index
}
puts [format "rows: %d decap cells, one every %.2f um of row" $decaps [expr {double($spacing) / $dbu}]]
