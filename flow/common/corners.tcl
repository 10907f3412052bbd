# Slow and fast corners for clock tree, routing and final stages
# The SRAM view is typical only and is read for both corners, with the
# 10% derate on its instances that the SDC sets.
proc read_corners {} {
  global asap7_sram_liberty
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [asap7_liberty $kit_corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $asap7_sram_liberty
  }
}
