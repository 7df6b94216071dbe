source flow/common/setup.tcl

# The tile's timing views come from its own flow. Without them the tile pins
# are no timing endpoints, so paths into and out of the tiles go untimed.
proc read_tile_liberty {} {
  if {[info exists ::env(TILE_LIB_SLOW)] && [file exists $::env(TILE_LIB_SLOW)]} {
    read_liberty -corner slow $::env(TILE_LIB_SLOW)
    read_liberty -corner fast $::env(TILE_LIB_FAST)
    return 1
  }
  puts "warning: no tile liberty, paths into and out of the tiles are not timed"
  return 0
}

proc load_top_checkpoint {odb} {
  read_db $odb
  read_kit_liberty
  read_tile_liberty
  read_constraints $::env(SDC_FILE)
  set_analysis
  set_layers
}
