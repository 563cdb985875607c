# Buffers between a clock pad and the root of its tree
# The tree builder puts its root buffer at the centre of the sinks, so the clk pad on the north side drove 1.87 mm of
# wire on its own: 1.381 ns of slew at its output at the slow corner, against the pad's limit of 1.2 ns (fourth pass).
# A buffer beside the pad takes that load, and repeaters evenly spaced on the straight line to the root's loads keep
# each wire segment short. All sinks of the tree lie behind these buffers, so they add the same delay to each.

source [file join [file dirname [info script]] netlist_queries.tcl]

proc buffer_clock_pad {port spacing_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set net [pad_core_net $port]
  lassign [[$net getFirstOutput] getAvgXY] found pad_x pad_y
  # The root's loads, before any buffer is put in
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set load_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set load_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  # The first buffer at the core's edge nearest the pad, the repeaters on the way to the loads
  set margin [ord::microns_to_dbu 20]
  set start_x [expr {max([$core xMin] + $margin, min($pad_x, [$core xMax] - $margin))}]
  set start_y [expr {max([$core yMin] + $margin, min($pad_y, [$core yMax] - $margin))}]
  set length [expr {abs($load_x - $start_x) + abs($load_y - $start_y)}]
  set stages [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $spacing_um])))}]
  # insert_buffer without load pins puts its buffer at the net's driver, between the driver and the loads, so each
  # insertion on the root's net adds the next buffer on the way from the pad
  set name [$net getName]
  set buffers {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$start_x + ($load_x - $start_x) * $stage / $stages}]
    set y [expr {$start_y + ($load_y - $start_y) * $stage / $stages}]
    insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER_CELL) -net [get_nets $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_pad_buffer_${port}_$stage -net_name clk_pad_${port}_$stage
    set buffer [[[$block findNet $name] getFirstOutput] getInst]
    [[$buffer findITerm A] getNet] setSigType CLOCK
    lappend buffers [$buffer getName]
  }
  global_connect
  puts "cts: $port pad drives its tree's root over [format %.0f [ord::dbu_to_microns $length]] um through\
    $stages buffers: $buffers"
}
