# Netlist queries

# Find the net on the core side of the pad at a port
proc pad_core_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    foreach pin {p2c c2p} {
      set core_side [[$iterm getInst] findITerm $pin]
      if {$core_side ne "NULL"} {
        return [$core_side getNet]
      }
    }
  }
  utl::error FLW 910 "No pad joins port $port to the core."
}

# Trace a clock pin back to its functional source
# Returns the source (a clock port, or the divider for clk_half) and whether the pin sees that clock inverted.
proc clock_source {iterm} {
  set inverted 0
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set iterm [$inst findITerm A]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
    } elseif {$master eq "sg13g2_mux2_2"} {
      set iterm [$inst findITerm A0]
    } elseif {[$inst findITerm p2c] ne "NULL"} {
      return [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $inverted]
    } else {
      return [list clk_half $inverted]
    }
  }
}

# Tell whether a flop is a synchronizer's first stage
# Its D comes from an input pad, a constant, or a flop on another clock.
proc first_stage {inst} {
  set source [lindex [clock_source [$inst findITerm CLK]] 0]
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || [$data getFirstOutput] eq "NULL"} {
    return 0
  }
  set from [[$data getFirstOutput] getInst]
  if {[$from findITerm p2c] ne "NULL" || [regexp {^sg13g2_tie} [[$from getMaster] getName]]} {
    return 1
  }
  if {[$from findITerm SCD] ne "NULL"} {
    return [expr {[lindex [clock_source [$from findITerm CLK]] 0] ne $source}]
  }
  return 0
}

# Describe a net by its pins and their cells' places
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Nets named in a detailed-routing violation report
# A violation that names no signal net cannot be routed away, and stops the session.
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set violations 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 961 "Violation report names net $name, which the design does not have."
      }
      if {![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  close $file
  if {$violations > 0 && [dict size $nets] == 0} {
    utl::error FLW 964 "Detailed routing left $violations violations that name no signal net."
  }
  return [dict values $nets]
}
