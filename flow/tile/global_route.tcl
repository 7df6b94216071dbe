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
# The global route's parasitics read far less slew on a wide net than its
# detailed route's extraction: T27's read-address decode net of u_config (90
# loads on one BUFx10) read at most 198 ps here and 345 ps after the route,
# against a 320 ps limit. A fanout limit splits such nets before the route.
# On T27's tree stage a limit of 32 split 175 nets with 234 buffers, the
# decode net among them, and setup after this stage's repair read +10.2 ps
# at SS against +10.5 ps without it (T28, global route only). The
# post-route repair stage (route_repair.tcl) takes what the route still
# leaves over a limit.
set_max_fanout $::env(GRT_MAX_FANOUT) [current_design]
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
