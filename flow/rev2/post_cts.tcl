# Timing repair after the tree, and the tree's buffers that drive nothing

source [file join [file dirname [info script]] .. post_cts.tcl]

# Remove the clock buffers left with no load
# The far-sink buffers and the balance can take every sink of a tree leaf, which then drives an empty net.
set removed 0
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
  }
}
puts "cts: $removed tree buffers with no load removed"
