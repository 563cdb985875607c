# Trial of the closure stage's hold delay within a setup budget (flow/eco_hold_budget.tcl) on a placed or routed stage
#
# Not part of the flow. Two sessions on the same database at the slow corner, with placement or global-route
# parasitics: TRY_PHASE=budget, in func, writes each endpoint's setup slack under TRY_GUARD ns to TRY_BUDGET_FILE, as
# the closure stage's limits session does; TRY_PHASE=delay, in the mode of TRY_SDC, gives every endpoint of that file
# whose hold slack is under TRY_HOLD_MARGIN delay cells within its budget, and then reads each such endpoint again:
# its hold slack must not have fallen (the setup budget is checked by the procedure itself).
# Run through the flow's `run` target with REPORT_ODB, TRY_SDC and the TRY_ variables set.

source [file join [file dirname [info script]] .. flow corner_views.tcl]
source [file join [file dirname [info script]] .. flow eco_hold_budget.tcl]
read_corner_views slow
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(TRY_SDC)
set_propagated_clock [all_clocks]
if {[string match 5_* $::env(REPORT_ODB)]} {
  est::set_parasitics_src global_routing
  estimate_parasitics -global_routing
} else {
  est::set_parasitics_src placement
  estimate_parasitics -placement
}

if {$::env(TRY_PHASE) eq "budget"} {
  set budgets {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $::env(TRY_GUARD)] {
    lappend budgets [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set file [open $::env(TRY_BUDGET_FILE) w]
  puts $file [join [lsort -unique $budgets] \n]
  close $file
  puts "try: [llength $budgets] endpoints under $::env(TRY_GUARD) ns of setup slack"
  exit
}

set before [dict create]
set file [open $::env(TRY_BUDGET_FILE)]
foreach entry [lsearch -all -inline -not [split [read $file] \n] {}] {
  lassign $entry name budget
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    dict set before $name [list $budget [get_property $pin slack_min]]
  }
}
close $file
set kept [hold_within_budget try $::env(TRY_BUDGET_FILE) $::env(TRY_CELLS) $::env(TRY_HOLD_MARGIN) \
  $::env(TRY_SETUP_MARGIN)]
set bad 0
dict for {name figures} $before {
  lassign $figures budget hold
  set pin [get_pins $name]
  set new_hold [get_property $pin slack_min]
  if {![string is double -strict $hold] || $hold >= $::env(TRY_HOLD_MARGIN)} {
    continue
  }
  # The limits session's budget is func's slack; this mode's own setup slack must keep the margin too.
  set setup [get_property $pin slack_max]
  if {$new_hold < $hold - 1e-4} {
    puts "try: FAIL $name hold fell from $hold to $new_hold"
    incr bad
  }
  puts [format "try: %s hold %.3f -> %.3f, setup %.3f (func budget %.3f)" $name $hold $new_hold $setup $budget]
}
puts "try: [llength $kept] cells kept, $bad endpoints worse"
