# Utilization of the core

set max_die_area 6769035.0

proc fail {message} {
  puts "fail: $message"
  exit 1
}

# Open a database of its own
proc open_block {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    fail "no database: set $variable to an .odb"
  }
  puts "utilization: reading $variable = $::env($variable)"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env($variable)} message] || [$db getChip] eq "NULL"} {
    fail "cannot read $::env($variable)"
  }
  return [[$db getChip] getBlock]
}

# Sum the placeable area by kind
# Pads, bond pads and fill count nowhere. Decap is kept apart so that it can be left out.
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set sum [dict create cells 0.0 decap 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isPad] || [$master isCover] || [string match sg13g2_fill_* $name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set sum macros [expr {[dict get $sum macros] + $area}]
    } elseif {[string match sg13g2_decap_* $name]} {
      dict set sum decap [expr {[dict get $sum decap] + $area}]
    } else {
      dict set sum cells [expr {[dict get $sum cells] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set sum core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "utilization: core %.2f x %.2f um, %.0f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [dict get $sum core]]
  puts [format "utilization: cells %.0f um2, decap %.0f um2, macros %.0f um2" [dict get $sum cells] [dict get $sum decap] [dict get $sum macros]]
  if {[dict get $sum core] <= 0.0 || [dict get $sum cells] <= 0.0} {
    fail "[$block getName] has no core or no standard cells"
  }
  return $sum
}

# Measure the final layout, spares included
set final [areas [open_block ODB]]
dict with final {
  set with_decap [expr {100.0 * ($cells + $decap + $macros) / $core}]
  set without_decap [expr {100.0 * ($cells + $macros) / $core}]
}
puts [format "utilization: final layout %.2f%% with decap, %.2f%% without" $with_decap $without_decap]

# Measure the floorplan on the synthesized cells
set floorplan [areas [open_block FLOORPLAN_ODB]]
dict with floorplan {
  set planned [expr {100.0 * ($cells + $macros) / $core}]
}
puts [format "utilization: floorplan %.2f%% of the synthesized cells and macros" $planned]

# Judge the outline against the area goal, and report the utilization inside it
# The outline was frozen with the RTL for 52% utilization, so the netlist's own utilization is a figure, not a limit.
set block [open_block ODB]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set figure [format "die %.0f x %.0f um, %.0f um2 (at most %.0f); utilization floorplan %.2f%%, final %.2f%% with decap and %.2f%% without" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_area $max_die_area $planned $with_decap $without_decap]
if {$die_area > $max_die_area} {
  fail $figure
}
puts "pass: $figure"
