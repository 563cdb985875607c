# clk distribution: trunk, root, branches and taps

source [file join [file dirname [info script]] .. netlist_queries.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set clk_net [pad_core_net clk]
set ::clock_plan_cell [[ord::get_db] findMaster $::env(CLOCK_PLAN_CELL)]

# Clone the clock inverters beside their registers first
# The tree step does this itself, after this script. Cloned here, each falling-edge register's inverter becomes
# a load of clk at its register's place, so that it joins the tap of its neighbours.
repair_clock_inverters

# Split each zone into taps of at most CLOCK_TAP_LOADS loads within CLOCK_TAP_SPAN
# A set of loads is cut in two across its longer side at the median load until each part is small enough.
proc split_loads {loads limit span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && max($width, $height) <= $span} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $limit $span] \
    [split_loads [lrange $loads $half end] $limit $span]]
}

# Place a buffer and move loads onto its output
proc clock_buffer {name x y input loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::clock_plan_cell $name]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  $buffer setLocation [expr {$x - $x % $site_width}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::plan_nets $net
  return $buffer
}

set ::plan_nets {}
# Merge each group of fewer than the given loads into the group with the nearest centre
# A clone with one to three registers would drive them straight, since the tree builder skips so small a net.
proc merge_small_groups {groups least} {
  set kept {}
  set small {}
  foreach group $groups {
    if {[llength $group] < $least} {
      lappend small $group
    } else {
      lappend kept $group
    }
  }
  if {![llength $kept]} {
    return [list [concat {*}$groups]]
  }
  foreach group $small {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $kept]} {incr index} {
      set other [lindex $kept $index]
      set distance [expr {abs([tcl::mathop::+ {*}[lmap load $other {lindex $load 1}]] / [llength $other] - $x) + \
        abs([tcl::mathop::+ {*}[lmap load $other {lindex $load 2}]] / [llength $other] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lset kept $best [concat [lindex $kept $best] $group]
  }
  return $kept
}

# Clone the clock gates whose registers spread
# The placer puts a gate among registers that can span the die: the video FIFO's storage gates (on vid_clk) drive
# registers along 1.6 mm of the west strip, and the tile cache's and tile fetch's gates registers over the whole east
# half. Below such a gate the tree builder strings buffers for up to 1.5 mm, eight levels deep. Each group of its
# registers within CLOCK_GATE_SPAN gets a gate of its own instead, on the same enable and test enable, placed at the
# group's centre, so that the group joins the tap of its neighbours. A buffer beside the gate, driving a tap at each
# group, was tried instead, and its registers came up to 1.8 ns after the ungated ones.
set cloned 0
set clones 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [merge_small_groups [split_loads $loads [llength $loads] [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]] 4]
  if {[llength $groups] < 2} {
    continue
  }
  incr cloned
  set index 0
  foreach group $groups {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # The gate itself serves the first group
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name [$gate getName]_clone_$index
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $clone_net
    }
    incr index
    incr clones
  }
}
global_connect
puts "clock plan: $cloned clock gates with registers beyond [format %.0f $::env(CLOCK_GATE_SPAN)] um cloned into $clones more gates"

# Buffer the enables that now reach several gates
# Left as they are, an enable's gate drove up to 15 clones over 0.69 pF, with 4.4 ns of slew at slow.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Drive each macro's two clock pins from one buffer beside its bank gate
# The tree builder put two levels of buffers between a bank gate and its macro's pins, a few microns apart, which
# made the macro's clock later than the registers that capture its read data.
set macro_buffers 0
foreach gate [$block getInsts] {
  if {![string match *.u_clock_gate.u_gate [$gate getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  set pins [lmap iterm [$gated_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  clock_buffer [string map {.u_clock_gate.u_gate .u_macro_clock} [$gate getName]] $x $y $gated_net $pins
  incr macro_buffers
}
puts "clock plan: $macro_buffers bank gates drive their macro's clock pins through one buffer"

# Find the macro column and its channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set column_x_min [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
set column_x_max [tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]]
set column_y_min [tcl::mathfunc::min {*}[lmap box $macros {$box yMin}]]
set column_y_max [tcl::mathfunc::max {*}[lmap box $macros {$box yMax}]]
set column_x_mid [expr {($column_x_min + $column_x_max) / 2}]
set channels {}
foreach box [lsort -integer -index 0 [lmap box $macros {list [$box yMin] [$box yMax]}]] {
  lappend channels $box
}

# Sort each load of clk into a zone
# The zones are the channels between the pins of each pair of macros, which hold the bank gates and their port
# registers, and the rest of the core west and east of the column's middle.
proc zone_of {x y} {
  upvar column_x_min x_min column_x_max x_max column_x_mid x_mid column_y_min y_min column_y_max y_max channels channels
  if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
    return [expr {$x < $x_mid ? "west" : "east"}]
  }
  set pair 0
  foreach {lower upper} $channels {
    if {$y >= [lindex $lower 1] && $y <= [lindex $upper 0]} {
      return channel_$pair
    }
    incr pair
  }
  return channel_[expr {min($pair - 1, max(0, int(($y - $y_min) / (($y_max - $y_min) / $pair))))}]
}
set zones [dict create]
set test_inputs {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  # The test multiplexers' clk inputs get taps of their own below
  if {[[$iterm getMTerm] getName] eq "A1" && [string match *u_mux [[$iterm getInst] getName]]} {
    lappend test_inputs $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend zones [zone_of $x $y] [list $iterm $x $y]
}

set taps {}
dict for {zone loads} $zones {
  if {[string match channel_* $zone]} {
    set groups [list $loads]
  } else {
    set groups [split_loads $loads $::env(CLOCK_TAP_LOADS) [ord::microns_to_dbu $::env(CLOCK_TAP_SPAN)]]
  }
  foreach group $groups {
    lappend taps [list $zone $group]
  }
}

# Move a point east of the column
# The root and the channels' branches stand at the column's east edge, at the height given.
proc east_of_column {x y} {
  upvar column_x_min x_min column_x_max x_max column_y_min y_min column_y_max y_max
  if {$x > $x_min && $y > $y_min && $y < $y_max} {
    set x [expr {max($x, $x_max + [ord::microns_to_dbu $::env(MACRO_SIDE_HALO)])}]
  }
  return [list $x $y]
}

# Move a point over the column to the nearer of its edges
proc off_column {x y} {
  upvar column_x_min x_min column_x_max x_max column_y_min y_min column_y_max y_max
  set halo [ord::microns_to_dbu [expr {$::env(MACRO_SIDE_HALO) + 10}]]
  if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
    set x [expr {$x - $x_min < $x_max - $x ? $x_min - $halo : $x_max + $halo}]
  }
  return [list $x $y]
}

# Keep a tap off the macros
# A tap over a macro goes to the nearer edge of the column at the same height.
proc off_macros {x y} {
  upvar macros macros
  foreach box $macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return [uplevel 1 [list off_column $x $y]]
    }
  }
  return [list $x $y]
}

# Trunk from the pad to the root
# The root stands at the height of clk's load centroid, moved off the column to its east edge: the nearest rows to
# the centroid that hold neither macros nor channels. The trunk runs from the pad's side of the core to the root in
# an L, with a buffer every CLOCK_TRUNK_SPACING or less.
lassign [[$clk_net getFirstOutput] getAvgXY] found pad_x pad_y
set xs {}
set ys {}
dict for {zone loads} $zones {
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
}
set centroid_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centroid_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
lassign [east_of_column $centroid_x $centroid_y] root_x root_y
set edge_y [expr {[$core yMax] - [ord::microns_to_dbu 20]}]
set across [expr {abs($root_x - $pad_x)}]
set trunk_length [expr {$across + abs($edge_y - $root_y)}]
set stages [expr {max(1, int(ceil(double($trunk_length) / [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPACING)])))}]
set trunk_net $clk_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set distance [expr {$trunk_length * $stage / $stages}]
  if {$distance <= $across} {
    set x [expr {$pad_x + ($root_x > $pad_x ? $distance : -$distance)}]
    set y $edge_y
  } else {
    set x $root_x
    set y [expr {$edge_y - ($distance - $across)}]
  }
  set name [expr {$stage == $stages ? "clk_root" : "clk_trunk_$stage"}]
  set trunk_net [[[clock_buffer $name $x $y $trunk_net {}] findITerm X] getNet]
}
set root_net $trunk_net

# Branches: taps grouped by side of the column and by half, each group behind one buffer
set groups [dict create]
foreach tap $taps {
  lassign $tap zone loads
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set tap_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set tap_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set side [expr {[string match channel_* $zone] ? "column" : ($tap_x < $column_x_mid ? "west" : "east")}]
  set half [expr {$tap_y < $root_y ? "south" : "north"}]
  dict lappend groups ${side}_$half [list $zone $loads $tap_x $tap_y]
}
set tap_nets {}
set branch_count 0
set tap_count 0
dict for {group members} $groups {
  # Cut a group into parts of at most eight taps, the fanout limit, from south to north
  set members [lsort -integer -index 3 $members]
  set parts [expr {([llength $members] + 7) / 8}]
  set size [expr {([llength $members] + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set share [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set xs [lmap member $share {lindex $member 2}]
    set ys [lmap member $share {lindex $member 3}]
    set branch_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set branch_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[string match column_* $group]} {
      set branch_x [expr {$column_x_max + [ord::microns_to_dbu [expr {$::env(MACRO_SIDE_HALO) + 10}]]}]
    }
    lassign [off_column $branch_x $branch_y] branch_x branch_y
    set branch [clock_buffer clk_branch_${group}_$part $branch_x $branch_y $root_net {}]
    incr branch_count
    set branch_net [[$branch findITerm X] getNet]
    set index 0
    foreach member $share {
      lassign $member zone loads tap_x tap_y
      # A channel's tap sits at the middle of the column, beside the bank gates
      if {[string match channel_* $zone]} {
        set tap_x $column_x_mid
      }
      lassign [off_macros $tap_x $tap_y] tap_x tap_y
      set tap [clock_buffer clk_tap_${group}_${part}_$index $tap_x $tap_y $branch_net [lmap load $loads {lindex $load 0}]]
      lappend tap_nets [[[$tap findITerm X] getNet] getName]
      puts [format "clock plan: tap %s at %.0f %.0f um, %d loads" [$tap getName] [ord::dbu_to_microns $tap_x] \
        [ord::dbu_to_microns $tap_y] [llength $loads]]
      incr index
      incr tap_count
    }
  }
}
# Test taps: a tap beside each test multiplexer, on a branch beside the root
# In shift and capture each multiplexer passes clk into a whole tree of its own (vid_clk's takes about 1.6 ns), so
# its clk input must come early. Hung on a tap among registers, the balance then padded that tap's branch, and the
# multiplexer's input ended 0.7 ns later than its tree wanted. The clk_half multiplexer, whose tree takes about
# 2.1 ns, wants clk at about 1.0 ns, so its tap hangs on the root's net itself.
set test_branch [clock_buffer clk_branch_test $root_x $root_y $root_net {}]
incr branch_count
foreach iterm $test_inputs {
  lassign [$iterm getAvgXY] found x y
  set mux [lindex [split [[$iterm getInst] getName] .] end-1]
  set source [expr {$mux eq "u_clk_half_mux" ? $root_net : [[$test_branch findITerm X] getNet]}]
  clock_buffer clk_tap_test_$mux $x $y $source [list $iterm]
  incr tap_count
}

puts "clock plan: clk pad to the root at [format {%.0f %.0f} [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] um\
  over [format %.0f [ord::dbu_to_microns $trunk_length]] um through [expr {$stages + 1}] buffers, $branch_count branches,\
  $tap_count taps"

# Give the planned nets double width and spacing on Metal4 and Metal5
create_ndr -name clock_plan -spacing {Metal4 0.42 Metal5 0.42} -width {Metal4 0.42 Metal5 0.42}
foreach net $::plan_nets {
  assign_ndr -ndr clock_plan -net [$net getName]
}

# Build the trees below the taps, behind every clock gate but the bank gates, and behind the clock muxes
# Given a list of nets, the tree builder leaves every other net alone, so each gate's output and each mux's output
# are listed too.
set tree_nets $tap_nets
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1" && ![string match *.u_clock_gate.u_gate [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
  if {[string match *u_mux [$inst getName]] && $master eq "sg13g2_mux2_2"} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $tree_nets " "]]
puts "clock plan: the tree builder takes [llength $tree_nets] nets"
