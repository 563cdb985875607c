# Buffers for far clock sinks

# Gather the sinks of a tree net that lie beyond the reach of its driver behind buffers of their own
# The tree builder stops dividing a tree on the number of sinks, not on distance, and a register that found no
# cluster hangs on a net of the tree's last levels directly. Such nets reach registers up to 900 um from their
# buffer. The far sinks are cut along the longer side of their box into groups whose width and height add up to at
# most the reach, and each group gets a buffer of the driver's cell at its centre. Buffers, clock gates and
# multiplexers stay on the net, since each of them drives a fresh edge.
proc buffer_far_sinks {net reach} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|mux2)_|^sg13g2_slgcp_} [$master getName]] || [$master isPad]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} {
    return 0
  }

  # Cut the far sinks into groups along the longer side of their box
  set xs [lmap load $far {lindex $load 1}]
  set ys [lmap load $far {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set groups {}
  set group {}
  foreach load [lsort -real -index $axis $far] {
    set members [concat $group [list $load]]
    set member_xs [lmap member $members {lindex $member 1}]
    set member_ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$member_xs] - [tcl::mathfunc::min {*}$member_xs]}]
    set height [expr {[tcl::mathfunc::max {*}$member_ys] - [tcl::mathfunc::min {*}$member_ys]}]
    if {[llength $group] && $width + $height > $reach} {
      lappend groups $group
      set group [list $load]
    } else {
      set group $members
    }
  }
  lappend groups $group

  # Put a buffer at the centre of each group
  set cell [[ord::get_db] findMaster [[[$driver getInst] getMaster] getName]]
  set index 0
  foreach group $groups {
    set member_xs [lmap member $group {lindex $member 1}]
    set member_ys [lmap member $group {lindex $member 2}]
    set x [expr {([tcl::mathfunc::min {*}$member_xs] + [tcl::mathfunc::max {*}$member_xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$member_ys] + [tcl::mathfunc::max {*}$member_ys]) / 2}]
    set name [$net getName]_far_$index
    set buffer [odb::dbInst_create $block $cell $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm X] connect $group_net
    [$buffer findITerm A] connect $net
    incr index
  }
  return $index
}

# Buffer the far sinks on every net that the tree builder drives
set reach [expr {$::env(CLOCK_SINK_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set far_buffers 0
set far_nets 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set added [buffer_far_sinks $net $reach]
  if {$added} {
    incr far_buffers $added
    incr far_nets
  }
}
global_connect
puts "cts: $far_buffers buffers for sinks beyond $::env(CLOCK_SINK_REACH) um on $far_nets clock nets"
