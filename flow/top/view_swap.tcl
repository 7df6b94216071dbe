source flow/top/setup.tcl
source flow/top/clock.tcl

# A top stage built on the tile's early views (SWAP_STAGE, the repair stage by
# default), timed on the views that TILE_LIB_SLOW and TILE_LIB_FAST name, on
# placement estimates. Run once on each set of views, it shows what the routed
# views change in the clock offsets and the slack where the stages after it
# take them over.
set ::clock_tree_built 1
set stage $::env(SWAP_STAGE)
load_top_checkpoint $level_dir/$stage.odb
estimate_parasitics -placement
set report $level_dir/reports/view_swap_${stage}_$::env(SWAP_VIEWS).rpt
report_top_clock $report.clock
set lines [list "tile views $::env(TILE_LIB_SLOW) $::env(TILE_LIB_FAST)" \
  [format "%-8s %10s %10s %10s %10s" corner setup_ps tns_ps hold_ps hold_tns_ps]]
dict for {corner tag} $::kit_corners {
  lappend lines [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
lappend lines "setup endpoints with negative slack [sta::endpoint_violation_count max]" \
  "hold endpoints with negative slack [sta::endpoint_violation_count min]"
set fh [open $report w]
puts $fh [join $lines \n]
close $fh
puts [join $lines \n]
