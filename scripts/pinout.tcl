# Pinout table from the final database

proc fail {message} {
  puts "fail: $message"
  exit 1
}

foreach variable {ODB SPEC INTERFACE SDC LIBS OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "set ODB, SPEC, INTERFACE, SDC, LIBS and OUT"
  }
}

# Read the rows of the list-table in one section of a reStructuredText file
# A row starts with "* -", each further cell with "-", and deeper lines continue the cell above.
proc section_rows {path title} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set start [lsearch -exact $lines $title]
  if {$start < 0 || ![regexp {^[-=~^]+$} [lindex $lines $start+1]]} {
    fail "no section \"$title\" in $path"
  }
  set rows {}
  set row {}
  for {set index [expr {$start + 2}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^[-=~^]{3,}$} [lindex $lines $index+1]] && $line ne ""} {
      break
    }
    if {[regexp {^   \* - (.*)$} $line -> cell]} {
      if {[llength $row]} {
        lappend rows $row
      }
      set row [list [string trim $cell]]
    } elseif {[llength $row] && [regexp {^     - ?(.*)$} $line -> cell]} {
      lappend row [string trim $cell]
    } elseif {[llength $row] && [regexp {^       +(\S.*)$} $line -> more]} {
      lset row end [string trim "[lindex $row end] $more"]
    } elseif {[llength $row] && [regexp {^\S} $line]} {
      lappend rows $row
      set row {}
    }
  }
  if {[llength $row]} {
    lappend rows $row
  }
  return [list $rows [join [lrange $lines $start $index] " "]]
}

# Read the pad order of the specification
# Entries such as vid_b_0 .. vid_b_7 stand for every bit between.
lassign [section_rows $::env(SPEC) "Pad order"] order_rows order_text
set expected [dict create]
foreach row [lrange $order_rows 1 end] {
  lassign $row side list
  set side [string tolower $side]
  set names {}
  foreach entry [split $list ","] {
    set entry [string trim $entry]
    if {[regexp {^(\w+)_(\d+) \.\. (\w+)_(\d+)$} $entry -> first low last high]} {
      if {$first ne $last} {
        fail "pad order range $entry spans two names"
      }
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names u_pad_${first}_$bit
      }
    } elseif {[regexp {^\w+$} $entry]} {
      lappend names u_pad_$entry
    } else {
      fail "cannot read pad order entry \"$entry\""
    }
  }
  dict set expected $side $names
}
if {[lsort [dict keys $expected]] ne {east north south west}} {
  fail "the pad order names the sides [dict keys $expected]"
}
set listed [concat {*}[dict values $expected]]
puts "pinout: the specification lists [llength $listed] pads"

# Read the supply pad cells of the specification and the signal pad cells of the interface
lassign [section_rows $::env(SPEC) "Pad ring"] - ring_text
if {![regexp {Supplies use (.*?) on the nets (.*?)\.} $ring_text -> supply_cells supply_nets]} {
  fail "the specification's pad ring names no supply pad cells"
}
set supply_cells [regexp -all -inline {sg13g2_\w+} $supply_cells]
set supply_nets [regexp -all -inline {[A-Z]+} $supply_nets]
set supply_cell [dict create]
foreach cell $supply_cells net $supply_nets {
  dict set supply_cell [string tolower $net] $cell
}
lassign [section_rows $::env(INTERFACE) "Ports"] port_rows
set signal_cell [dict create]
foreach row [lrange $port_rows 1 end] {
  set cell [string map {`` {}} [lindex $row 4]]
  foreach {- port} [regexp -all -inline {``(\w+)``} [lindex $row 0]] {
    dict set signal_cell $port $cell
  }
}
puts "pinout: [dict size $signal_cell] signal ports and [dict size $supply_cell] supply nets have a pad cell"

# Read the timing views and the database
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Read the drive and load of each port from the functional constraints
# Writing the constraints back gives one plain line per port, whatever loops the file uses.
read_sdc $::env(SDC)
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set file [open $written]
set assumed [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]} $line -> load port]} {
    dict lappend assumed $port [format "load %g pF" $load]
  } elseif {[regexp {^set_input_transition ([0-9.]+) \[get_ports \{(\S+)\}\]} $line -> slew port]} {
    dict lappend assumed $port [format "transition %g ns" $slew]
  } elseif {[regexp {^set_driving_cell (.*) \[get_ports \{(\S+)\}\]} $line -> cell port]} {
    dict lappend assumed $port "driving cell $cell"
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
    dict lappend assumed $port "held at $value"
  }
}
close $file
file delete $written

# Gather the pads of the database, by side
set pads [dict create]
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set name [$inst getName]
  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    fail "pad $name has no bond pad IO_BOND_$name"
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [dict create west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]

  # Name the port or supply net on the bond pad
  set net [[lindex [$bond getITerms] 0] getNet]
  if {$net eq "NULL"} {
    fail "bond pad of $name is not connected"
  }
  set terminal [lindex [$net getBTerms] 0]
  if {$terminal eq "NULL" || $terminal eq ""} {
    fail "bond pad of $name carries $net, which is no port"
  }
  switch [$terminal getSigType] {
    POWER {set direction "power"}
    GROUND {set direction "ground"}
    default {set direction [string map {INPUT in OUTPUT out INOUT inout} [$terminal getIoType]]}
  }
  set position [expr {$side in {west east} ? $y : $x}]
  dict lappend pads $side [list $position $name [$terminal getName] $x $y [$master getName] $direction $side]
  incr found
}
puts "pinout: [llength [$block getInsts]] instances, $found pads"

# Compare side, order and cell with the specification
set faults {}
foreach side {west east north south} {
  set placed [lsort -real -index 0 [expr {[dict exists $pads $side] ? [dict get $pads $side] : {}}]]
  dict set pads $side $placed
  set names [lmap pad $placed {lindex $pad 1}]
  set wanted [dict get $expected $side]
  if {$names ne $wanted} {
    for {set index 0} {$index < max([llength $names], [llength $wanted])} {incr index} {
      if {[lindex $names $index] ne [lindex $wanted $index]} {
        break
      }
    }
    lappend faults "$side side: pad [expr {$index + 1}] is [lindex $names $index], the specification has\
      [lindex $wanted $index] ([llength $names] placed, [llength $wanted] listed)"
  }
  foreach pad $placed {
    lassign $pad - name port - - cell direction
    if {$direction in {power ground}} {
      regexp {^u_pad_([a-z]+)_} $name -> kind
      set want [expr {[dict exists $supply_cell $kind] ? [dict get $supply_cell $kind] : "(no supply kind $kind)"}]
    } else {
      regsub {\[\d+\]$} $port {} base
      set want [expr {[dict exists $signal_cell $base] ? [dict get $signal_cell $base] : "(port $base not in the interface)"}]
    }
    if {$cell ne $want} {
      lappend faults "$name is $cell, the documents give $want"
    }
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "pinout: $fault"
  }
  fail "[llength $faults] differences between the database and the pad table; [file tail $::env(OUT)] not written"
}
puts "pinout: side, order and cell of all $found pads agree with the specification"

# Number the pads around the ring, clockwise from the lowest west pad
set ring [concat [dict get $pads west] [dict get $pads north] [lreverse [dict get $pads east]] [lreverse [dict get $pads south]]]

# Write the page
set odb_time [clock format [file mtime $::env(ODB)] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set source [string map [list "[pwd]/" ""] $::env(ODB)]
regsub {^.*/(build/)} $source {\1} source
set run_text ""
if {[info exists ::env(RUN)] && $::env(RUN) ne ""} {
  set run_text " of the $::env(RUN)"
}
set page [open $::env(OUT) w]
puts $page ".. Generated by scripts/pinout.tcl (make pinout). Do not edit: change the flow or the specification and run it again."
puts $page ""
puts $page "=================="
puts $page "Serenje-PXR pinout"
puts $page "=================="
puts $page ""
puts $page [format "The die of ``%s`` is %.2f x %.2f um and carries %d pads. They are listed in ring order, clockwise seen from\
  above with north at the top, from the lowest pad of the west side. The bond pad centres are given in um from the\
  lower-left corner of the die." [$block getName] $die_width $die_height $found]
puts $page ""
puts $page "The last column gives what the functional constraints assume at the pin: the input transition, the board load,\
  or the value at which a mode pin is held. They set no driving cell. The shift and capture constraints set the same\
  loads and transitions and hold rst_n high."
puts $page ""
puts $page "This page was generated by ``scripts/pinout.tcl`` (``make pinout``) from ``$source``$run_text,\
  written $odb_time, with the constraints of ``$::env(SDC)``. The script stops without writing it when the database\
  differs from the specification's pad order or from the pad cells of the interface document."
puts $page ""
puts $page ".. list-table::"
puts $page "   :header-rows: 1"
puts $page "   :widths: 5 20 14 7 9 9 20 7 16"
puts $page ""
foreach heading {No. "Pad instance" "Port or net" Side "x (um)" "y (um)" "Pad cell" Direction "Drive or load"} {
  puts $page "   [expr {$heading eq "No." ? "* -" : "  -"}] $heading"
}
set number 0
foreach pad $ring {
  lassign $pad - name port x y cell direction side
  set assumption [expr {[dict exists $assumed $port] ? [join [dict get $assumed $port] ", "] : ""}]
  puts $page "   * - [incr number]"
  puts $page "     - ``$name``"
  puts $page "     - ``$port``"
  puts $page "     - $side"
  puts $page [format "     - %.2f" $x]
  puts $page [format "     - %.2f" $y]
  puts $page "     - ``$cell``"
  puts $page "     - $direction"
  puts $page [string trimright "     - $assumption"]
}
close $page
puts "pass: $number pads written to $::env(OUT)"
