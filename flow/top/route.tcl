source flow/top/setup.tcl
source flow/top/route_common.tcl

set ::clock_tree_built 1
load_top_checkpoint $level_dir/6_1_global_route.odb

# The platform gives M8 and M9 no resistance, which stops extraction and drop
# analysis over the mesh, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# detailed routing, on the layers that set_layers gave and on THREADS threads
route_and_check 6_route
