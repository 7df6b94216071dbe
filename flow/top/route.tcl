source flow/top/setup.tcl
source flow/top/route_common.tcl

set ::clock_tree_built 1
load_top_checkpoint $level_dir/6_1_global_route.odb

# The platform gives M8 and M9 no resistance, which stops extraction and drop
# analysis over the mesh, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The tile clock rule (clock_2w2s, grt_repair.tcl) keeps its tracks free in
# global routing, but its widths (0.048 um on M4 and M5, 0.064 um on M6 and
# M7) are not in those layers' width tables, and the detailed router does
# not clear the Rect Only violations of its nets. T21's route was stopped in
# its tenth pass with 155 violations after the ninth, 150 of them Rect Only on
# M4 to M6, and the rule's 371 nets routed alone gave 288 after one pass. The
# nets are routed at the default rule inside their guides.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "$ruled nets taken off their routing rule"

# detailed routing, on the layers that set_layers gave and on THREADS threads
route_and_check 6_route
