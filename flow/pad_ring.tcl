# Pad ring

# Connect the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows inside the seal ring and bond pads
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place each side's pads in order at one pitch, centred on the side
# The gap between pads takes an I/O filler, which keeps every supply pad apart from its neighbours.
set die [ord::get_die_area]
set pitch [expr {$::env(IO_WIDTH) + $::env(IO_PAD_GAP)}]
foreach {row names length} [list \
    IO_WEST $::env(IO_WEST_PINS) [lindex $die 3] \
    IO_EAST $::env(IO_EAST_PINS) [lindex $die 3] \
    IO_NORTH $::env(IO_NORTH_PINS) [lindex $die 2] \
    IO_SOUTH $::env(IO_SOUTH_PINS) [lindex $die 2]] {
  set span [expr {[llength $names] * $pitch - $::env(IO_PAD_GAP)}]
  set location [expr {round(($length - $span) / 2.0)}]
  foreach name $names {
    place_pad -row $row -location $location $name
    set location [expr {$location + $pitch}]
  }
}

# Fill the corners and the gaps
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Put a bond pad on each pad
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
