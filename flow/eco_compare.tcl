# Closure result against its input
# Exit 0 when no figure is worse, 1 when one is, and 2 when a figure can't be read.

lassign $argv folder before after report
set modes {func shift capture}
set corners {slow fast}
set names {setup_wns "setup worst (ns)" setup_tns "setup TNS (ns)" hold_wns "hold worst (ns)" hold_tns "hold TNS (ns)"
  slew "max slew misses" capacitance "max cap misses"}

# Allow 2 ps of noise on each time figure
set noise 0.002

# Read one set of figures, every mode at every corner
proc read_figures {folder stage} {
  global modes corners names
  set figures [dict create]
  foreach mode $modes {
    foreach corner $corners {
      set path [file join $folder ${stage}_${mode}_${corner}.figures]
      if {![file exists $path]} {
        puts "eco compare: FAIL, no figures for $stage in $mode at $corner ($path)"
        exit 2
      }
      set file [open $path]
      while {[gets $file line] >= 0} {
        lassign $line line_mode line_corner name value
        dict set figures $line_mode $line_corner $name $value
      }
      close $file
      foreach name [dict keys $names] {
        if {![dict exists $figures $mode $corner $name]} {
          puts "eco compare: FAIL, $path gives no $name"
          exit 2
        }
      }
    }
  }
  return $figures
}

set input [read_figures $folder $before]
set result [read_figures $folder $after]

# Compare figure by figure
set lines [list [format "%-8s %-6s %-16s %12s %12s %10s  %s" mode corner figure $before $after change verdict]]
set worse 0
foreach mode $modes {
  foreach corner $corners {
    dict for {name label} $names {
      set old [dict get $input $mode $corner $name]
      set new [dict get $result $mode $corner $name]
      if {$name in {slew capacitance}} {
        set change [expr {$new - $old}]
        set bad [expr {$change > 0}]
        set row [format "%-8s %-6s %-16s %12d %12d %+10d" $mode $corner $label $old $new $change]
      } else {
        # Judge slack by its negative part, as WNS and TNS are
        # A path that keeps positive slack has no miss to worsen, however much of its margin the repair took.
        set change [expr {$new - $old}]
        set bad [expr {min($new, 0.0) < min($old, 0.0) - $noise}]
        set row [format "%-8s %-6s %-16s %12.3f %12.3f %+10.3f" $mode $corner $label $old $new $change]
      }
      append row [expr {$bad ? "  WORSE" : "  ok"}]
      incr worse $bad
      lappend lines $row
    }
  }
}
set total [expr {[llength $lines] - 1}]
lappend lines [expr {$worse ? "eco compare: FAIL, $worse of $total figures worse than the input"
  : "eco compare: PASS, none of $total figures worse than the input (2 ps allowed on times)"}]

# Write the table and print it
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$worse ? 1 : 0}]
