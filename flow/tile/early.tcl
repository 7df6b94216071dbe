source flow/common/setup.tcl

# Source of the tile's early views: the tree stage, with its netlist and
# parasitics estimated from placement written beside it, so that views.tcl
# takes the same path (checks and clock-to-output from derated flat timing)
# as for the routed tile. The top is placed and its tree built on these views
# while the tile is routed.
set ::clock_tree_built 1
load_checkpoint $::env(EARLY_SOURCE)
write_db $level_dir/5_cts.odb

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $level_dir/5_cts.v

# The estimate writes one file a corner, and the wire parasitics of the kit
# do not depend on the corner, so the slow corner's file is the view source.
estimate_parasitics -placement -spef_file $level_dir/estimate.spef
foreach corner [dict keys $kit_corners] {
  if {![file exists $level_dir/estimate_$corner.spef]} {
    error "the estimate wrote no SPEF for the $corner corner"
  }
}
proc spef_body {path} {
  set fh [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $fh] \n] {^\*DATE}]
  close $fh
  return $lines
}
if {[spef_body $level_dir/estimate_slow.spef] ne [spef_body $level_dir/estimate_fast.spef]} {
  error "the estimate's slow and fast parasitics differ"
}
file rename -force $level_dir/estimate_slow.spef $level_dir/5_cts.spef
file delete $level_dir/estimate_fast.spef
