# Segments of the clk trunk and its first levels, for the clock picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SEGMENTS) w]

# Outline, core and macros
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "box die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "box core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "box macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Each planned net by level: its routed wires, or lines from its driver to its loads before routing
set levels {clk_trunk_* trunk clk_root* root clk_branch_* branch clk_tap_* tap}
set drawn 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set level ""
  foreach {pattern name} $levels {
    if {[string match $pattern [[$driver getInst] getName]]} {
      set level $name
    }
  }
  if {[[$driver getInst] getName] eq "u_pad_clk" && [[$driver getMTerm] getName] eq "p2c"} {
    set level trunk
  }
  if {$level eq "" || ($level eq "tap" && ![info exists ::env(PICTURE_TAPS)])} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  puts $out "cell $level $x0 $y0"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} {
        puts $out "wire $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        puts $out "line $level $x0 $y0 $x $y"
      }
    }
  }
  incr drawn
}
close $out
puts "clock picture: $drawn nets of the trunk and the first levels"
