# Spare-cell groups, share and reach

set min_share 1.0
set target_share 1.5
set max_share 2.5
set max_reach 150.0
set channel_groups 2

proc fail {message} {
  puts "fail: $message"
  exit 1
}

# Read the database
foreach variable {ODB OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "set ODB to the final .odb and OUT to the folder for the spare-cell map"
  }
}
if {![file isfile $::env(ODB)]} {
  fail "no database at $::env(ODB)"
}
puts "spares: reading $::env(ODB)"
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Gather the spare cells by group
# Each name is spare_<group>_<cell>, and the group name holds no underscore.
set groups [dict create]
set unplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([^_]+)_.+$} $name -> group]} {
    fail "spare cell $name does not follow spare_<group>_<cell>"
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
  }
  dict lappend groups $group $inst
}
set spares [llength [join [dict values $groups]]]
puts "spares: $spares spare cells in [dict size $groups] groups"

# Read the cells that an ECO used, when given
# Each must be a spare cell wired into the design, and it no longer counts as a spare.
set used [dict create]
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
  if {[catch {open $::env(USED)} file]} {
    fail "cannot read the used-cell list $::env(USED)"
  }
  while {[gets $file name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
      close $file
      fail "the used-cell list names $name, which is not a spare cell of the database"
    }
    dict set used $name 1
  }
  close $file
  if {[dict size $used] == 0} {
    fail "the used-cell list $::env(USED) is empty"
  }
  puts "spares: [dict size $used] cells used by an ECO, counted out"
}
if {$spares == 0} {
  fail "no spare cells: no instance is named spare_*"
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] spare cells are not placed, for example [lindex $unplaced 0]"
}

# Check that no spare cell takes part in the function
# An input must hang on a tie cell, and an output may reach nothing but other spare cells.
set wired {}
set idle_used {}
dict for {group members} $groups {
  foreach inst $members {
    set before [llength $wired]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend wired "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
        }
      } elseif {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {![string match spare_* [[$other getInst] getName]]} {
            incr loads
          }
        }
        if {$loads} {
          lappend wired "[$inst getName]/[[$iterm getMTerm] getName] drives logic"
        }
      }
    }
    if {[dict exists $used [$inst getName]]} {
      if {[llength $wired] == $before} {
        lappend idle_used [$inst getName]
      }
      set wired [lrange $wired 0 [expr {$before - 1}]]
    }
  }
}
puts "spares: [llength $wired] spare pins wired into the design"
if {[llength $idle_used]} {
  fail "[llength $idle_used] cells on the used-cell list are not wired into the design, for example [lindex $idle_used 0]"
}
set spares [expr {$spares - [dict size $used]}]
foreach line [lrange $wired 0 9] {
  puts "  $line"
}

# Count the instances that the share is taken of
# Fill, decap, taps, pads, bond pads and macros are left out.
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    continue
  }
  incr counted
}
set share [expr {100.0 * $spares / $counted}]
puts [format "spares: %d of %d instances, %.2f%% (target about %.1f%%)" $spares $counted $share $target_share]

# Find each group's centre and its cells
set centres [dict create]
set cells [dict create]
dict for {group members} $groups {
  set box [[lindex $members 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set masters {}
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    lappend masters [[$inst getMaster] getName]
  }
  dict set centres $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  dict set cells $group [lsort $masters]
}

# Measure each flop's distance to the nearest group centre
set flops 0
set beyond 0
set farthest 0.0
set farthest_flop ""
set served [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr flops
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  set nearest_group ""
  dict for {group centre} $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  set nearest [expr {$nearest / $dbu}]
  lassign [expr {[dict exists $served $nearest_group] ? [dict get $served $nearest_group] : {0 0.0}}] count reach
  dict set served $nearest_group [list [incr count] [expr {max($reach, $nearest)}]]
  if {$nearest > $max_reach} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop [$inst getName]
  }
}
if {$flops == 0} {
  fail "no flops found: no sequential instance has a CLK pin"
}
puts [format "spares: %d flops, the farthest %.1f um from a group (%s), %d beyond %.0f um" $flops $farthest $farthest_flop $beyond $max_reach]

# Find the channels between vertically adjacent SRAMs
# A channel is the gap between an SRAM and the nearest one above it that overlaps it in x, where it holds rows.
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
if {![llength $srams]} {
  fail "no SRAM (RM_IHPSG13_1P_*) in the database"
}
set channels {}
foreach lower $srams {
  set below [$lower getBBox]
  set upper ""
  foreach other $srams {
    set box [$other getBBox]
    if {$other eq $lower || [$box yMin] < [$below yMax] || [$box xMin] >= [$below xMax] || [$box xMax] <= [$below xMin]} {
      continue
    }
    if {$upper eq "" || [$box yMin] < [[$upper getBBox] yMin]} {
      set upper $other
    }
  }
  if {$upper eq ""} {
    continue
  }
  set above [$upper getBBox]
  set x0 [expr {max([$below xMin], [$above xMin])}]
  set x1 [expr {min([$below xMax], [$above xMax])}]
  set y0 [$below yMax]
  set y1 [$above yMin]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      incr rows
    }
  }
  if {$rows == 0} {
    continue
  }
  set inside {}
  dict for {group centre} $centres {
    lassign $centre x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend inside $group
    }
  }
  lappend channels [list "[$lower getName] / [$upper getName]" [expr {$y0 / $dbu}] [expr {$y1 / $dbu}] [lsort -dictionary $inside]]
}
set channels [lsort -real -index 1 $channels]
set short 0
foreach channel $channels {
  lassign $channel pair y0 y1 inside
  puts [format "spares: channel %.1f to %.1f um (%s): %d groups %s" $y0 $y1 $pair [llength $inside] $inside]
  if {[llength $inside] < $channel_groups} {
    incr short
  }
}
if {![llength $channels]} {
  fail "no channel with rows between vertically adjacent SRAMs"
}

# Write the spare-cell map
if {[catch {file mkdir $::env(OUT)} message]} {
  fail "cannot make $::env(OUT): $message"
}
set map [open [file join $::env(OUT) spare_map.csv] w]
puts $map "group,x_um,y_um,cells"
foreach group [lsort -dictionary [dict keys $centres]] {
  lassign [dict get $centres $group] x y
  puts $map [format "%s,%.2f,%.2f,%s" $group [expr {$x / $dbu}] [expr {$y / $dbu}] [join [dict get $cells $group] " "]]
}
close $map
set summary [open [file join $::env(OUT) spare_map.txt] w]
puts $summary "Spare-cell map of [$block getName], generated by check_spares.tcl from [file tail $::env(ODB)]"
puts $summary ""
puts $summary [format "Groups: %d, spare cells: %d, %.2f%% of %d instances" [dict size $groups] $spares $share $counted]
puts $summary [format "Flops: %d, the farthest %.1f um from a group centre (%s)" $flops $farthest $farthest_flop]
puts $summary [format "Channels between SRAMs: %d, groups in each: %s" [llength $channels] [lmap channel $channels {llength [lindex $channel 3]}]]
set kinds [dict create]
foreach master [join [dict values $cells]] {
  dict incr kinds $master
}
puts $summary "Cells:"
foreach master [lsort [dict keys $kinds]] {
  puts $summary "  [dict get $kinds $master] $master"
}
close $summary
puts "spares: map written to [file join $::env(OUT) spare_map.csv] and spare_map.txt"

# Write the group table for the user guide, when asked
if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
  set channel_of [dict create]
  set index 0
  foreach channel $channels {
    incr index
    foreach group [lindex $channel 3] {
      dict set channel_of $group $index
    }
  }
  set source [string map [list "[pwd]/" ""] $::env(ODB)]
  regsub {^.*/(build/)} $source {\1} source
  set run_text ""
  if {[info exists ::env(RUN)] && $::env(RUN) ne ""} {
    set run_text " of the $::env(RUN)"
  }
  set written [clock format [file mtime $::env(ODB)] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
  set table [open $::env(TABLE) w]
  puts $table ".. Generated by scripts/check_spares.tcl (make spare-table) from $source, written $written. Do not edit."
  puts $table ""
  puts $table [format "The database ``%s``%s (written %s) holds %d groups of %d spare cells, %.2f%% of %d instances.\
    Its %d flops lie at most %.1f um from a group centre (``%s``). Channels are numbered from the south." \
    $source $run_text $written [dict size $groups] $spares $share $counted $flops $farthest [string map {\\ {}} $farthest_flop]]
  if {[dict size $used]} {
    set used_groups [lsort -unique -dictionary [lmap name [dict keys $used] {regsub {^spare_([^_]+)_.*$} $name {\1}}]]
    puts $table ""
    puts $table "The ECO on this database used [dict size $used] cells of groups [join $used_groups {, }], marked \"used\" below.\
      They are not counted as spares."
  }
  puts $table ""
  puts $table ".. list-table::"
  puts $table "   :header-rows: 1"
  puts $table "   :widths: 7 9 9 8 47 9 11"
  puts $table ""
  puts $table "   * - Group"
  foreach heading {"x (um)" "y (um)" Channel Instances "Flops served" "Farthest flop (um)"} {
    puts $table "     - $heading"
  }
  foreach group [lsort -dictionary [dict keys $centres]] {
    lassign [dict get $centres $group] x y
    lassign [expr {[dict exists $served $group] ? [dict get $served $group] : {0 0.0}}] count reach
    set names {}
    foreach inst [dict get $groups $group] {
      set cell [string map {sg13g2_ {}} [[$inst getMaster] getName]]
      if {[dict exists $used [$inst getName]]} {
        append cell ", used"
      }
      lappend names [list [$inst getName] $cell]
    }
    set names [lmap entry [lsort -dictionary -index 0 $names] {format "``%s`` (%s)" {*}$entry}]
    puts $table "   * - $group"
    puts $table [format "     - %.2f" [expr {$x / $dbu}]]
    puts $table [format "     - %.2f" [expr {$y / $dbu}]]
    puts $table [string trimright "     - [expr {[dict exists $channel_of $group] ? [dict get $channel_of $group] : {}}]"]
    puts $table "     - [join $names {, }]"
    puts $table "     - $count"
    puts $table [format "     - %.1f" $reach]
  }
  close $table
  puts "spares: table written to $::env(TABLE)"
}

# Judge the groups
set figure [format "%d groups, %d spare cells = %.2f%% of %d instances, farthest flop %.1f um from a group (at most %.0f), at least %d groups in each of %d channels" \
  [dict size $groups] $spares $share $counted $farthest $max_reach [tcl::mathfunc::min {*}[lmap channel $channels {llength [lindex $channel 3]}]] [llength $channels]]
set faults {}
if {[llength $wired]} {
  lappend faults "[llength $wired] spare pins wired into the design"
}
if {$share < $min_share || $share > $max_share} {
  lappend faults [format "share outside %.1f to %.1f%%" $min_share $max_share]
}
if {$beyond} {
  lappend faults [format "%d flops beyond %.0f um" $beyond $max_reach]
}
if {$short} {
  lappend faults "$short channels with fewer than $channel_groups groups"
}
if {[llength $faults]} {
  fail "[join $faults {, }]: $figure"
}
puts "pass: $figure"
