source flow/common/setup.tcl
source flow/common/scan.tcl

load_checkpoint $level_dir/3_pdn.odb

buffer_ports -inputs -outputs

# initial placement
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)

# data-flow guides
# Each guide moves the cells of one hierarchy into a band of the core height,
# keeping their order from the initial placement. The placer starts from there
# and is free to move them again, so the guides are soft.
set core [[ord::get_db_block] getCoreArea]
set core_low [$core yMin]
set core_height [$core dy]
foreach {pattern low high} [env_list PLACE_GUIDES] {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    error "placement guide $pattern matches no cell"
  }
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set band_low [expr {$core_low + $low * $core_height}]
  set band_span [expr {($high - $low) * $core_height - [ord::microns_to_dbu 0.27]}]
  foreach inst $insts y $ys {
    set x [lindex [$inst getLocation] 0]
    $inst setLocation $x [expr {round($band_low + double($y - $y_min) / $y_span * $band_span)}]
  }
  puts "guide $pattern: [llength $insts] cells to [expr {$low * 100}]-[expr {$high * 100}]% of the core height"
}

# global placement
global_placement -skip_initial_place -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# scan chains
set chains {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend chains $chain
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
