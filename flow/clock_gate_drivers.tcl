# Tree buffers beside far-driving clock gates

# Placement puts a clock gate by its enable logic, and the tree builder roots the gated tree at its registers'
# centre, so the gate's own output, of the kit's weakest drive, can run a long wire to that root. Each gate whose
# output net has a load farther than CLOCK_GATE_REACH (Manhattan, pin to pin) gets a CLOCK_GATE_BUFFER at its own
# place that takes over the whole net; the gate then drives only the buffer's input. The legalization and the
# balance after the tree stage see the new buffers.
set block [ord::get_db_block]
set reach [expr {$::env(CLOCK_GATE_REACH) * [$block getDbUnitsPerMicron]}]
set cell [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER)]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found gate_x gate_y
  set farthest 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {$farthest <= $reach || ![llength $loads]} {
    continue
  }
  set name [$inst getName]_drive
  set buffer [odb::dbInst_create $block $cell $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block ${name}_net]
  $gate_net setSigType CLOCK
  $output disconnect
  $output connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $net
  puts "cts: [$inst getName] drives [format %.0f [expr {$farthest / double([$block getDbUnitsPerMicron])}]] um,\
    buffered by $name"
  incr gate_buffers
}
global_connect
puts "cts: $gate_buffers clock gates buffered beyond $::env(CLOCK_GATE_REACH) um"
