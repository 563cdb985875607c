# Clock insertion delay and skew at one corner

proc fail {message} {
  puts "fail: $message"
  exit 1
}

# Check the settings
set clocks_by_mode {func {clk clk_half vid_clk spi_sck} shift {clk}}
foreach variable {ODB MODE CORNER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "set ODB to the routed .odb, MODE to func or shift, CORNER to slow or fast, and SPEF to that corner's parasitics"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {![dict exists $clocks_by_mode $mode] || $corner ni {slow fast}} {
  fail "MODE must be func or shift and CORNER slow or fast, not $mode and $corner"
}
set sdc [file join [file dirname [file dirname [file normalize [info script]]]] flow sdc pxr_chip_$mode.sdc]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms ihp-sg13g2]

# Choose the corner's Liberty views
# The SRAM ships no -40 C view, so the fast corner takes its -55 C one.
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}]
foreach view [dict get $views $corner] {
  set path [file join $platform lib $view.lib]
  if {![file isfile $path]} {
    fail "no Liberty view at $path"
  }
  puts "clocks: reading $path"
  if {[catch {read_liberty $path} message]} {
    fail "cannot read $path: $message"
  }
}

# Read the layout and the mode's constraints
foreach path [list $::env(ODB) $sdc] {
  if {![file isfile $path]} {
    fail "no file at $path"
  }
}
puts "clocks: reading $::env(ODB)"
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read $::env(ODB): $message"
}
puts "clocks: reading $sdc"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# Read the extracted parasitics, or estimate them without a SPEF
set faults {}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)]} {
    fail "no parasitics at $::env(SPEF)"
  }
  # A flat name can hold a slash, so a SPEF may declare another hierarchy divider, and it is read with that one.
  set divider /
  set stream [open $::env(SPEF)]
  while {[gets $stream line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
  puts "clocks: reading $::env(SPEF) (divider $divider)"
  sta::set_path_divider $divider
  set status [catch {read_spef $::env(SPEF)} message]
  sta::set_path_divider /
  if {$status} {
    fail "cannot read $::env(SPEF): $message"
  }
} else {
  puts "clocks: no SPEF given, so parasitics are estimated from placement"
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow layer_rc.tcl]
  estimate_parasitics -placement
  lappend faults "no extracted parasitics"
}

# Count the loaded nets that the parasitics leave out
# A top-level port and its pad's outside pin share a net with no routed wire, so such nets are not counted, nor
# are the open outputs of the tree's dummy loads.
set block [ord::get_db_block]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name] || [$block findBTerm $name] ne "NULL"} {
    continue
  }
  # The database keeps the brackets of flat names escaped, while the report prints them bare.
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} {
      continue
    }
  }
  lappend unannotated $name
}
puts "clocks: [llength $unannotated] loaded nets without parasitics inside the pad ring"
foreach name [lrange $unannotated 0 9] {
  puts "  $name"
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] nets without parasitics, for example [lindex $unannotated 0]"
}

# Gather the sinks: register clock pins and every SRAM clock pin
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]] {
  if {[$pin liberty_port] ne "NULL" && [get_property [$pin liberty_port] is_clock]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
puts "clocks: [dict size $sinks] clock pins of registers and SRAMs"

# Find the edge that each sink acts on
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found ""
  while {$found eq "" && [$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup "Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# Take each sink's latest arrival of its active edge, by clock
# The arrival is counted from the clock's own edge at its source, so a generated clock's includes its source latency.
worst_slack -max
set arrivals [dict create]
set edges [dict create]
set latest_edge [dict create]
set inactive 0
dict for {name pin} $sinks {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    incr inactive
    continue
  }
  set latest [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
      dict set latest $clock $time
      dict set latest_edge $clock [expr {$mark eq "^" ? "rising" : "falling"}]
    }
  }
  $paths finish
  dict for {clock time} $latest {
    dict set arrivals $clock $name $time
    dict set edges $clock $name [dict get $latest_edge $clock]
  }
  set latest_edge [dict create]
}
if {$inactive} {
  puts "clocks: $inactive clock pins act on no edge and are left out"
}

# Trace a sink back to the cell that drives its net, through inverters
# A tree leaves a buffer on every sink's net, or a buffer behind an inverter cloned beside a falling-edge register.
proc tree_buffer {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    set key [get_full_name $net]
    if {![info exists ::driver_of($key)]} {
      set ::driver_of($key) [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    set driver [lindex $::driver_of($key) 0]
    if {$driver eq "" || [[$driver instance] liberty_cell] eq "NULL"} {
      return 0
    }
    set cell [[$driver instance] liberty_cell]
    if {[$cell is_buffer]} {
      return 1
    }
    if {![$cell is_inverter]} {
      return 0
    }
    set pin [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
  }
  return 0
}

# Report each clock
set figures {}
foreach clock [dict get $clocks_by_mode $mode] {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend faults "the $mode constraints define no clock $clock"
    continue
  }
  if {![dict exists $arrivals $clock]} {
    puts "clocks: $clock reaches no register or SRAM"
    lappend faults "$clock has no sinks"
    continue
  }
  set times [dict values [dict get $arrivals $clock]]
  set srams 0
  set bare {}
  dict for {name time} [dict get $arrivals $clock] {
    set pin [dict get $sinks $name]
    if {[string match RM_IHPSG13_1P_* [get_property [$pin instance] ref_name]]} {
      incr srams
    }
    if {![tree_buffer $pin]} {
      lappend bare $name
    }
  }
  set count [llength $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  puts [format "clocks: %-8s %5d sinks (%d registers, %d SRAM pins), insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $clock $count [expr {$count - $srams}] $srams $low $mean $high [expr {$high - $low}]]
  if {[llength $bare]} {
    puts "clocks: $clock has [llength $bare] sinks on nets that no tree buffer drives, for example [lindex $bare 0]"
    lappend faults "$clock: [llength $bare] sinks without a tree buffer"
  }

  # Give each edge apart, since the pad's duty-cycle distortion sits between them
  set edge_figures {}
  foreach edge {rising falling} {
    set times {}
    dict for {name time} [dict get $arrivals $clock] {
      if {[dict get $edges $clock $name] eq $edge} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set edge_low [tcl::mathfunc::min {*}$times]
    set edge_high [tcl::mathfunc::max {*}$times]
    puts [format "clocks: %-8s %5d sinks on the %s edge, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" $clock \
      [llength $times] $edge $edge_low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $edge_high [expr {$edge_high - $edge_low}]]
    lappend edge_figures [format "%s %.3f" $edge [expr {$edge_high - $edge_low}]]
  }
  lappend figures [format "%s %d sinks %.3f/%.3f/%.3f ns skew %.3f ns (by edge: %s)" $clock $count $low $mean $high \
    [expr {$high - $low}] [join $edge_figures {, }]]
}

# Judge
set figure "$mode at $corner: [join $figures {, }]"
if {[llength $faults]} {
  fail "[join $faults {; }]: $figure"
}
puts "pass: $figure"
