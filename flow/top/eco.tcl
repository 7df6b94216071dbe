source flow/top/setup.tcl
source flow/top/band.tcl
source flow/top/route_common.tcl
source flow/top/clock.tcl
source flow/top/clock_balance.tcl
source flow/top/hold_chains.tcl

# Post-route ECO on the routed top in two passes, each on the extraction of
# the stage before it. The first (ECO_PASS 1, on the route) balances the
# clock as in flow/top/clock_balance.tcl, adds hold delay chains and repairs
# slew, capacitance, fanout and setup. The second (ECO_PASS 2) adds chains
# for the hold misses left and repairs setup again. Only timing moves that
# keep every other cell's pins and nets as they are (sizing, Vt swap and new
# buffers) are allowed: buffer removal, pin swaps and gate cloning would
# leave routed wires on pins that changed net. New and resized cells are legalized with all others locked,
# the wires of every net on their pins are destroyed, and those nets get new
# guides and are routed again.

set ::clock_tree_built 1
set pass $::env(ECO_PASS)
set source [dict get {1 6_route 2 6_eco} $pass]
set name [dict get {1 6_eco 2 6_eco_2} $pass]
load_top_checkpoint $level_dir/$source.odb
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
dict for {corner tag} $kit_corners {
  read_spef -corner $corner $level_dir/$source.spef
}

set masters [instance_masters]
global_route -start_incremental
set split_sources {}
if {$pass == 1} {
  balance_clock "routed"
}
fix_hold $::env(ECO_HOLD_MARGIN) $hold_setup_room
if {$pass == 1} {
  repair_design
}
repair_timing -setup \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
  -repair_tns 100 \
  -max_iterations 6000 \
  -verbose

# New and resized cells, the clock step's among them, are legalized and
# their nets routed again, with the clock nets that lost loads to a split.
# A pass that changed nothing keeps the route and its extraction.
set changed [unroute_changed $masters $split_sources]
puts "eco: $changed nets routed again"
global_route -end_incremental
if {$changed > 0} {
  route_and_check $name
} else {
  write_checkpoint $name
  file copy -force $level_dir/$source.spef $level_dir/$name.spef
  report_stage $name
}

# the clock as routed
set offsets [tile_offsets slow $::env(TILE_LIB_SLOW)]
set clock_lines [list [offset_line "after ECO pass $pass, slow" $offsets] \
  [offset_line "after ECO pass $pass, fast" [tile_offsets fast $::env(TILE_LIB_FAST)]]]
set fh [open $level_dir/reports/${name}_clock.rpt w]
puts $fh [join $clock_lines \n]
close $fh
puts [join $clock_lines \n]
report_top_clock $level_dir/reports/${name}_clock_clock.rpt
