source flow/common/setup.tcl

set ::clock_tree_built 1
load_checkpoint $level_dir/5_cts.odb

# Global routing stops on any overflow, so a checkpoint from this stage has
# none. Its summary is kept for the run record.
pin_access
utl::teeStringBegin
global_route -congestion_report_file $level_dir/reports/6_1_congestion.rpt -verbose
set summary [utl::teeStringEnd]
set fh [open $level_dir/reports/6_1_global_route.grt w]
puts $fh $summary
close $fh
estimate_parasitics -global_routing
report_stage 6_1_global_route_unrepaired

# repair on global route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -hold \
  -setup_margin $::env(SETUP_MARGIN) \
  -hold_margin $::env(HOLD_MARGIN) \
  -repair_tns 100 \
  -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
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
