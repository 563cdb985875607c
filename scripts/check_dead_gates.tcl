# Logic cells whose outputs drive nothing

proc fail {message} {
  puts "fail: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
  fail "set ODB to the final .odb"
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Count the cells with a signal output and no load on any of them
# Spare cells wait with open outputs by design, the tree builder's dummy loads (clkload*) only load a clock net, and
# fill, decap and antenna cells have no logic output. A tie cell with no load is counted, as left over from a change.
set checked 0
set dead {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [regexp {^(spare_|clkload)} [$inst getName]] ||
      [regexp {^sg13g2_(fill|decap|antenna|sighold)} [$master getName]]} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loaded
    }
  }
  if {$outputs == 0} {
    continue
  }
  incr checked
  if {$loaded == 0} {
    lappend dead "[$inst getName] ([$master getName])"
  }
}
puts "dead gates: $checked logic cells checked, [llength $dead] with no load on any output"
foreach name [lrange $dead 0 19] {
  puts "  $name"
}
if {$checked == 0} {
  fail "no logic cell found in $::env(ODB)"
}
if {[llength $dead]} {
  fail "[llength $dead] logic cells drive nothing, for example [lindex $dead 0]"
}
puts "pass: $checked logic cells, each drives a load"
