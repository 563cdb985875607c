# Buffers beside the SRAM inputs of nets that run along the macro column

# Give the SRAM pins of a net a buffer for each group of nearby banks, fed by a repeater chain along the column
# In the sixth full pass one buf_16 repeater drove A_BIST_ADDR[0] of banks 8 to 13, 800 um along the column, and
# the far pins read 1.175 ns of slew at slow against 0.595 ns (0.849 ns against 0.380 ns at fast); the closure
# stage can only size such a driver. The macro pins of each such net are cut along the column into groups that
# span at most the reach, and each group gets a buffer at the centre of its pins, which legalization moves to the
# nearest row. Other loads of the net stay on it.
# In the revision's second full pass the group buffers hung straight on the driver's net, which repair then split
# into segments of 0.56 and 0.62 pF (about 1.5 mm of wire each): on A_BIST_ADDR[3] of bank 11 a buf_16 took 0.97 ns
# into such a segment and the buf_4 group buffer behind it 0.99 ns, for 2.94 ns from the falling-edge register to
# the macro and -0.61 ns of setup at slow. So the groups on each side of the driver are now fed in turn along the
# column: the driver's net reaches the nearest group's buffer and a repeater beside it, and each repeater carries
# the net on to the next group's buffer and the next repeater, so that no segment is longer than the gap between
# two groups.
proc buffer_sram_inputs {net reach cell} {
  set block [ord::get_db_block]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
  }
  if {[llength $pins] < 2} {
    return 0
  }
  set ys [lmap pin $pins {lindex $pin 2}]
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $reach} {
    return 0
  }

  # Cut the pins into groups along the column
  set groups {}
  set group {}
  foreach pin [lsort -real -index 2 $pins] {
    if {[llength $group] && [lindex $pin 2] - [lindex $group 0 2] > $reach} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group

  # Put a buffer at the centre of each group's pins
  set master [[ord::get_db] findMaster $cell]
  set index 0
  set centres {}
  set group_buffers {}
  foreach group $groups {
    set group_xs [lmap pin $group {lindex $pin 1}]
    set group_ys [lmap pin $group {lindex $pin 2}]
    set x [expr {([tcl::mathfunc::min {*}$group_xs] + [tcl::mathfunc::max {*}$group_xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$group_ys] + [tcl::mathfunc::max {*}$group_ys]) / 2}]
    set name [$net getName]_sram_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_net]
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm X] connect $group_net
    lappend centres [list $x $y]
    lappend group_buffers $buffer
    incr index
  }

  # Feed the groups south and north of the driver in turn, nearest first, with a repeater at each group but the
  # farthest
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
  } else {
    set driver_y [lindex $centres 0 1]
  }
  set south {}
  set north {}
  for {set group 0} {$group < $index} {incr group} {
    if {[lindex $centres $group 1] < $driver_y} {
      set south [linsert $south 0 $group]
    } else {
      lappend north $group
    }
  }
  set repeater_master [[ord::get_db] findMaster $::env(SRAM_INPUT_REPEATER)]
  set repeaters 0
  foreach side [list $south $north] {
    set feed $net
    foreach group $side {
      [[lindex $group_buffers $group] findITerm A] connect $feed
      if {$group == [lindex $side end]} {
        break
      }
      lassign [lindex $centres $group] x y
      set name [$net getName]_sram_repeater_$group
      set repeater [odb::dbInst_create $block $repeater_master $name]
      $repeater setLocation [expr {int($x)}] [expr {int($y)}]
      $repeater setPlacementStatus PLACED
      set next [odb::dbNet_create $block ${name}_net]
      [$repeater findITerm A] connect $feed
      [$repeater findITerm X] connect $next
      set feed $next
      incr repeaters
    }
  }
  incr ::sram_repeaters $repeaters
  return $index
}

# Every net into an SRAM input, the clock pins aside
set units [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr {$::env(SRAM_INPUT_REACH) * $units}]
set sram_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"
        && [$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"
        && ![string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      dict set sram_nets [$net getName] $net
    }
  }
}
set sram_buffers 0
set sram_buffered_nets 0
set ::sram_repeaters 0
dict for {name net} $sram_nets {
  set added [buffer_sram_inputs $net $reach $::env(SRAM_INPUT_BUFFER)]
  if {$added} {
    incr sram_buffers $added
    incr sram_buffered_nets
  }
}
global_connect
puts "sram inputs: $sram_buffers buffers and $::sram_repeaters repeaters on $sram_buffered_nets nets whose SRAM pins span more\
  than $::env(SRAM_INPUT_REACH) um"
