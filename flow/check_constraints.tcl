# Constraints on the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)

# Read the flow's constraints and count every object that they name and the design lacks
set ::unmatched 0
rename sta::sta_warn sta::sta_warn_counted
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    incr ::unmatched
  }
  sta::sta_warn_counted $id $message
}
read_sdc $::env(FUNC_SDC)
rename sta::sta_warn {}
rename sta::sta_warn_counted sta::sta_warn
puts "constraints: $::unmatched names in [file tail $::env(FUNC_SDC)] match nothing"

# Find the endpoints that no constraint reaches
estimate_parasitics -placement
set constrained [check_setup -verbose -unconstrained_endpoints]
puts "constraints: [expr {$constrained ? "every endpoint is constrained" : "some endpoints are unconstrained"}]"

if {$::unmatched || !$constrained} {
  utl::error FLW 950 "The placed design's constraints fail: see above."
}
