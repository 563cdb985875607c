# Hold delay within a setup budget, at endpoints that the hold repair leaves alone
#
# An endpoint near failing setup at slow is held from the hold repair, and so are the nets of its paths, so a hold
# miss there (an input port's capture flop timed against clk's insertion delay, say) would stay. Each such endpoint
# that misses hold gets delay cells at its pin, one at a time, each the largest of the given cells whose added delay
# keeps the endpoint's setup slack at slow (its budget, measured by the limits session in func) at or above the setup
# margin, until its hold slack reaches the hold margin or no cell fits. A cell that does not fit, or that does not
# raise the hold slack, is taken out again. A cell right at the pin delays every path into it alike, so the fall of
# the pin's setup slack in this session is the cell's delay at slow in every mode.
#
# usage: hold_within_budget STEP BUDGET_FILE CELLS HOLD_MARGIN SETUP_MARGIN
#   BUDGET_FILE  lines of "endpoint slack", as the limits session writes them
#   CELLS        delay cells, largest first
# Returns the names of the cells it kept. Needs a design whose slow corner gives its worst setup slack.

proc pin_slack {pin which} {
  set slack [get_property $pin $which]
  if {![string is double -strict $slack]} {
    utl::error FLW 977 "[get_full_name $pin] has no $which timing ($slack)."
  }
  return $slack
}

proc hold_within_budget {step budget_file cells hold_margin setup_margin} {
  set file [open $budget_file]
  set entries [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  set kept {}
  set delayed 0
  foreach entry $entries {
    lassign $entry name budget
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      # Output ports and clock-gate enables are left as the guard leaves them.
      continue
    }
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $hold_margin} {
      continue
    }
    set start_hold $hold
    set start_setup [pin_slack $pin slack_max]
    set spent 0.0
    set placed 1
    while {$hold < $hold_margin && $placed} {
      set placed 0
      foreach cell $cells {
        set cell_name budget_hold_[llength $kept]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $cell_name \
          -net_name ${cell_name}_net
        set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set new_spent [expr {$start_setup - [pin_slack $pin slack_max]}]
        set new_hold [pin_slack $pin slack_min]
        if {$budget - $new_spent >= $setup_margin && $new_hold > $hold + 1e-4} {
          lappend kept [get_full_name $inst]
          set spent $new_spent
          set hold $new_hold
          set placed 1
          break
        }
        remove_buffers [get_full_name $inst]
      }
    }
    if {abs($start_setup - [pin_slack $pin slack_max] - $spent) > 1e-4} {
      utl::error FLW 978 "The setup slack at $name did not come back after a delay cell was taken out."
    }
    puts "$step: $name hold [format %.3f $start_hold] -> [format %.3f $hold] ns, [format %.3f $spent] of\
      [format %.3f $budget] ns of setup slack at slow spent"
    if {$spent > 0.0} {
      incr delayed
    }
  }
  puts "$step: [llength $kept] delay cells within the setup budget at $delayed of [llength $entries] guarded endpoints"
  return $kept
}
