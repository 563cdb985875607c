# Placed design without fill, for the layout picture

read_db $::env(PICTURE_ODB)

# Take out the fill cells, so that the placed cells and the free rows show
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "picture: $removed fill cells left out"
write_def $::env(PICTURE_DEF)
