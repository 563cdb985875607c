# Extraction of one corner

read_db $::env(ECO_INPUT_ODB)

# Extract with the platform's rules, scaled to the corner
# The rules hold a single model, so the corner's spread is put on the capacitance: 12 percent more at slow and 12
# percent less at fast, the spread that sign-off gives this kit's rules.
set scale [dict get {slow 1.12 fast 0.88} $::env(ECO_CORNER)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $::env(ECO_SPEF)
puts "eco extract: $::env(ECO_CORNER) corner, capacitance scaled by $scale, written to [file tail $::env(ECO_SPEF)]"
