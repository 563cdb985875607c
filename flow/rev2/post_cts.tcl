# Timing repair after the tree, and the tree's buffers that drive nothing

# Put each balance buffer at the pin that it delays
# The release's balance inserts its buffers at the driver's side, so the first of a chain drove the whole wire to its
# load and took up to 0.37 ns for a step of 0.128 ns, and a padded branch then overshot the target by up to 0.19 ns.
# At the load pin, the driver keeps its wire and the buffer adds its own delay alone.
rename insert_buffer release_insert_buffer
proc insert_buffer {args} {
  if {[dict exists $args -buffer_name] && [dict get $args -buffer_name] eq "clock_balance"} {
    lassign [[sta::sta_to_db_pin [dict get $args -load_pins]] getAvgXY] found x y
    lappend args -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  release_insert_buffer {*}$args
}

source [file join [file dirname [info script]] .. post_cts.tcl]

rename insert_buffer {}
rename release_insert_buffer insert_buffer

# Remove the clock buffers left with no load
# The far-sink buffers and the balance can take every sink of a tree leaf, which then drives an empty net, and its
# removal can leave its own driver with none, so the search repeats until it finds no such buffer.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      incr found
    }
  }
}
puts "cts: $removed tree buffers with no load removed"
