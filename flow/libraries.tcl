# Timing views at the slow and fast corners
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
  foreach cell $macro_cells {
    read_liberty -corner $corner $sram_views/lib/${cell}_[dict get $sram_corner_names $corner].lib
  }
}
