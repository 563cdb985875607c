# Timing views of one corner

# Read the cell, pad and SRAM views of one corner alone
# With both corners loaded, a generated clock takes one corner's latency at the other.
proc read_corner_views {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib
  set sram_dir $::env(WORK_HOME)/lib
  set views [dict create \
    slow [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]]
  define_corners $corner
  foreach view [dict get $views $corner] {
    read_liberty -corner $corner $view
  }
}
