source flow/top/setup.tcl
source flow/top/centre_line.tcl
source flow/top/grt_common.tcl

# Guides for the detailed router: a whole global route of the repaired and
# legalized placement of flow/top/grt_repair.tcl.

set ::clock_tree_built 1
load_top_checkpoint $level_dir/6_1_repair.odb
set_upper_adjustment

pin_access
set summary [route_and_report $level_dir/reports/6_1_congestion.rpt \
  $level_dir/reports/6_1_global_route.grt]
report_centre_line $level_dir/reports/6_1_centre_line.rpt
set overflow [overflow_of $summary]
if {$overflow > 0} {
  error "global routing of the repaired placement leaves $overflow overflowing edges"
}
estimate_parasitics -global_routing

# ASAP7 has no antenna rules and no diode cell, so both commands are
# expected to find nothing.
repair_antennas
check_antennas -report_file $level_dir/reports/6_1_antennas.rpt

# The clock cells have been held since the tree stage. They are released once
# repair is over, since global_connect passes over held cells.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
report_stage 6_1_global_route

write_checkpoint 6_1_global_route

check_supplies
check_constraints
