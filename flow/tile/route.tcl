source flow/common/setup.tcl

set ::clock_tree_built 1
load_checkpoint $level_dir/6_1_global_route.odb

# detailed routing, on the layers that set_layers gave
detailed_route \
  -output_drc $level_dir/reports/6_route_drc.rpt \
  -verbose 1

# router summary
set fh [open $level_dir/reports/6_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $fh]]
close $fh

set unrouted {}
set length 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr length [$wire getLength]
  }
}

utl::teeStringBegin
check_antennas -report_file $level_dir/reports/6_route_antennas.rpt
set antennas [regexp -all -inline {Found (\d+) net violations} [utl::teeStringEnd]]

set summary [join [list \
  "router_violations $violations" \
  "unrouted_nets [llength $unrouted]" \
  "antenna_nets [lindex $antennas 1]" \
  [format "wire_length_um %.0f" [ord::dbu_to_microns $length]]] \n]
set fh [open $level_dir/reports/6_route_summary.rpt w]
puts $fh $summary
close $fh
puts $summary

write_checkpoint 6_route

# timing on extracted parasitics
# Extraction drops the router's patches from the database, so it runs only
# after the checkpoint is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $level_dir/6_route.spef
dict for {corner tag} $kit_corners {
  read_spef -corner $corner $level_dir/6_route.spef
}
report_stage 6_route

if {$violations > 0 || [llength $unrouted] > 0} {
  error "$violations routing violations and [llength $unrouted] unrouted nets"
}
check_constraints
