# Decap share of the row area

set min_share 4.0

proc fail {message} {
  puts "fail: $message"
  exit 1
}

# Read the database
if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
  fail "no database: set ODB to the final .odb"
}
puts "decap: reading $::env(ODB)"
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Sum the row area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "decap: %d rows, %.0f um2" [llength [$block getRows]] $row_area]
if {$row_area <= 0.0} {
  fail "the database has no rows"
}

# Sum the decap cells by master
set decap_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts [$master getName]
}
dict for {name count} $counts {
  puts "decap: $count x $name"
}
set share [expr {100.0 * $decap_area / $row_area}]
puts [format "decap: %.0f um2 of decap cells" $decap_area]

# Judge the share
set figure [format "decap covers %.2f%% of the row area (%.0f of %.0f um2, at least %.1f%%)" $share $decap_area $row_area $min_share]
if {$share < $min_share} {
  fail $figure
}
puts "pass: $figure"
