# Buffers beside the SRAM inputs of nets that run along the macro column

# Give the SRAM pins of a net a buffer for each group of nearby banks
# In the sixth full pass one buf_16 repeater drove A_BIST_ADDR[0] of banks 8 to 13, 800 um along the column, and
# the far pins read 1.175 ns of slew at slow against 0.595 ns (0.849 ns against 0.380 ns at fast); the closure
# stage can only size such a driver. The macro pins of each such net are cut along the column into groups that
# span at most the reach, and each group gets a buffer at the centre of its pins, which legalization moves to the
# nearest row. The driver then feeds the group buffers, whose inputs have a loose slew limit. Other loads of the
# net stay on it.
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
    [$buffer findITerm A] connect $net
    incr index
  }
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
dict for {name net} $sram_nets {
  set added [buffer_sram_inputs $net $reach $::env(SRAM_INPUT_BUFFER)]
  if {$added} {
    incr sram_buffers $added
    incr sram_buffered_nets
  }
}
global_connect
puts "sram inputs: $sram_buffers buffers on $sram_buffered_nets nets whose SRAM pins span more than $::env(SRAM_INPUT_REACH) um"
