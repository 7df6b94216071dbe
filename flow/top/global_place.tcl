source flow/top/setup.tcl
source flow/common/scan.tcl

load_top_checkpoint $level_dir/3_pdn.odb

buffer_ports -inputs -outputs

# global placement
# The tiles are fixed and every band block is held in its region, so the placer
# arranges the cells inside the band strips and the port buffers.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# scan chains
# The tile chains are wired in the RTL. The top's own flops form the chains
# after the tile chains, stitched by placement.
set chains {}
for {set chain 0} {$chain < $::env(TOP_SCAN_CHAINS)} {incr chain} {
  lappend chains [expr {$::env(TOP_SCAN_FIRST) + $chain}]
}
set fh [open $level_dir/reports/scan_chains.txt w]
puts $fh [join [scan_stitch $chains $::env(SCAN_MAX_LENGTH)] \n]
close $fh
estimate_parasitics -placement

global_connect
report_stage 4_1_global_place
write_checkpoint 4_1_global_place

check_supplies 0
check_constraints
