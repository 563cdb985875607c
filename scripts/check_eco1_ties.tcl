# The tie cells that the first ECO uses, and their nets, keep dont_touch
# Reads ECO1_ODB (the ECO's final database) and ECO1_USED (its used_spares.txt, one tie cell per line). Each named
# cell must be a tie-low cell marked dont_touch whose output net is marked too and holds a bank gate's test pin.
# Design review E8.

proc fail {message} {
  puts "fail: $message"
  exit 1
}

foreach variable {ECO1_ODB ECO1_USED} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    fail "set $variable to an existing file"
  }
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $::env(ECO1_ODB)} message] || [$db getChip] eq "NULL"} {
  fail "cannot read $::env(ECO1_ODB)"
}
set block [[$db getChip] getBlock]
set file [open $::env(ECO1_USED)]
set names [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
if {[llength $names] == 0} {
  fail "$::env(ECO1_USED) names no cell"
}

set unmarked {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_tielo"} {
    fail "$name is not a tie-low cell of the database"
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL"} {
    fail "$name drives no net"
  }
  set gates [lmap iterm [$net getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SCE" && [string match *u_clock_gate.u_gate [[$iterm getInst] getName]] ?
      [$iterm getName] : [continue]}
  }]
  if {[llength $gates] != 1} {
    fail "$name's net [$net getName] holds [llength $gates] bank gates' test pins, not one"
  }
  if {![$inst isDoNotTouch] || ![$net isDoNotTouch]} {
    lappend unmarked "$name (cell [$inst isDoNotTouch], net [$net isDoNotTouch])"
  }
}
if {[llength $unmarked] > 0} {
  fail "[llength $unmarked] of [llength $names] tie cells or their nets lack dont_touch: [join $unmarked {, }]"
}
puts "pass: [llength $names] tie cells and their nets keep dont_touch, each holding one bank gate's test pin"
exit 0
