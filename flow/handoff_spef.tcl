# Hand-off parasitics of one corner

foreach variable {SPEF_ODB SPEF_CORNER SPEF_RULES SPEF_TECH_LEF SPEF_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "Error: set $variable"
    exit 1
  }
}

# Scale capacitance by corner as the sign-off timing does with the kit's single rule set
# Resistance is left at the rules' own values at every corner.
set capacitance_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(SPEF_CORNER)]
puts "spef: $::env(SPEF_CORNER) corner, capacitance x $capacitance_factor"

# Read the routed database
# It is never written back: extraction drops the router's patches from the database.
read_db $::env(SPEF_ODB)

# Take the cut resistances from the kit's technology LEF
# The flow's set_layer_rc leaves its own via figures in the database.
set lef [open $::env(SPEF_TECH_LEF)]
regsub -all -line {#.*$} [read $lef] {} text
close $lef
set tech [ord::get_db_tech]
foreach {- layer body} [regexp -all -inline -line -- {^LAYER (\S+)\s*\n((?:(?!^END).*\n)*?)^END \1} $text] {
  set object [$tech findLayer $layer]
  if {$object eq "NULL" || [$object getType] ne "CUT"} {
    continue
  }
  if {[regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
    $object setResistance $ohms
    puts "spef: $layer $ohms ohm a cut"
  }
}

# Extract, scale and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)
if {$capacitance_factor != 1.0} {
  adjust_rc -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
}
write_spef $::env(SPEF_OUT)
puts "spef: wrote $::env(SPEF_OUT)"
