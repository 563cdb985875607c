# Metal-only ECO 1: design-rule check around the routed nets

read_db $::env(ECO1_INPUT_ODB)
set block [ord::get_db_block]

# Read the nets that the routing sessions routed
set rerouted [dict create]
set file [open $::env(ECO1_REROUTED_NETS)]
while {[gets $file name] >= 0} {
  dict set rerouted $name 1
}
close $file

# Check the whole block with every net regular
# The held copy of the wiring leaves out the router's minimum-area patches, so the router can't see them: on one
# trial the sign-off check found 26 Metal2 spacing violations between routed nets and held nets' patches that the
# router had not reported. Each held net in such a violation is released to the next routing session.
set report $::env(REPORTS_DIR)/eco1_check_drc.rpt
file delete -force $report
drt::check_drc -box [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] \
  [[$block getDieArea] yMax]] -output_file $report -marker_name eco1_check
if {![file exists $report]} {
  utl::error FLW 997 "The design-rule check wrote no report."
}

# Sort the violations by the nets that they name
set blockers [dict create]
set touching 0
set elsewhere 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set names {}
  foreach source [split [string trim $sources]] {
    if {[string match net:* $source]} {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} [string range $source 4 end]]]
      }
      if {$net ne "NULL"} {
        lappend names [$net getName]
      }
    }
  }
  set ours [lmap name $names {expr {[dict exists $rerouted $name] ? $name : [continue]}}]
  if {[llength $ours] == 0} {
    incr elsewhere
    continue
  }
  incr touching
  foreach name $names {
    set net [$block findNet $name]
    if {![dict exists $rerouted $name] && ![$net isSpecial]} {
      dict set blockers $name 1
    }
  }
}
close $file
puts "eco1 check: $touching violations touch a routed net, $elsewhere lie elsewhere"

# Release the held nets in violations with routed ones
if {[dict size $blockers] > 0} {
  set file [open $::env(ECO1_RELEASED_NETS) a]
  foreach name [dict keys $blockers] {
    puts $file $name
  }
  close $file
  close [open $::env(ECO1_RELEASED_NETS).again w]
  utl::error FLW 998 "[dict size $blockers] held nets lie in violations with routed nets; the next routing session\
    routes them again: [join [dict keys $blockers] {, }]"
}
if {$touching > 0} {
  utl::error FLW 999 "$touching violations lie between routed nets alone (see $report)."
}
puts "eco1 check: no violation touches a routed net"
