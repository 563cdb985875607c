# Scan chains

source [file join [file dirname [info script]] netlist_queries.tcl]

set block [ord::get_db_block]

# Collect the scan flops with their clock and place
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] source inverted
  lassign [$inst getLocation] x y
  lappend flops [list $inst $source $inverted $x $y]
}

# Order the flops in bands across the core, west to east and back
set core [$block getCoreArea]
set band [expr {int($::env(SCAN_BAND) * [$block getDbUnitsPerMicron])}]
set keyed {}
foreach flop $flops {
  lassign $flop inst source inverted x y
  set row [expr {($y - [$core yMin]) / $band}]
  set along [expr {$row % 2 ? [$core xMax] - $x : $x}]
  lappend keyed [list [expr {$row * 100000000 + $along}] $flop]
}
set ordered {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend ordered [lindex $item 1]
}

# Find the scan-out tie cell behind a laser pad
proc scan_out_tie {port} {
  set frontier [list [pad_core_net $port]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        return $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  utl::error FLW 940 "No scan-out tie cell drives the pad of $port."
}

# Give a flop's Q a net
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# Connect a scan input, also to the divider's untouchable clock net
proc connect_scan_input {iterm net} {
  set untouchable [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $untouchable
}

# Cut the order into chains and stitch each one
# Falling-edge flops go first, then the rest grouped by clock, so that the shift data passes each clock edge once
# and crosses between trees as seldom as possible. No chain ends on a synchronizer's first stage.
set chains $::env(SCAN_CHAINS)
set total [llength $ordered]
set scan_inputs {}
set scan_outputs {}
foreach color {vid_r vid_g vid_b} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend scan_inputs "$color\[$bit\]"
  }
}
foreach color {las_r las_g las_b} {
  for {set bit 2} {$bit < 10} {incr bit} {
    lappend scan_outputs "$color\[$bit\]"
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $ordered $first $last]
  set falling {}
  set rising {}
  foreach flop $members {
    if {[lindex $flop 2]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set chain_flops [concat $falling [lsort -index 1 $rising]]
  for {set tail [expr {[llength $chain_flops] - 1}]} {$tail > 0 && [first_stage [lindex $chain_flops $tail 0]]} {incr tail -1} {}
  set chain_flops [concat [lreplace $chain_flops $tail $tail] [list [lindex $chain_flops $tail]]]

  set previous [pad_core_net [lindex $scan_inputs $chain]]
  set crossings 0
  set source [lindex $chain_flops 0 1]
  foreach flop $chain_flops {
    set inst [lindex $flop 0]
    connect_scan_input [$inst findITerm SCD] $previous
    set previous [output_net $inst]
    if {[lindex $flop 1] ne $source} {
      incr crossings
      set source [lindex $flop 1]
    }
  }

  set tie [scan_out_tie [lindex $scan_outputs $chain]]
  set tie_net [[$tie findITerm L_LO] getNet]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ne $tie} {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  puts [format "scan: chain %2d from %-8s to %-9s %4d flops, %3d falling-edge, %d clock changes" \
    $chain [lindex $scan_inputs $chain] [lindex $scan_outputs $chain] [llength $chain_flops] [llength $falling] $crossings]
}
puts "scan: $total flops in $chains chains"
