source flow/top/setup.tcl
source flow/top/band.tcl
source flow/top/clock.tcl

set ::clock_tree_built 1
load_top_checkpoint $level_dir/5_2_cts_balance.odb
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

# Every driver of a clock net, clock gates included, is held from here on.
# Timing repair would otherwise swap the flavour of clock buffers and remove
# the delay buffers, which undoes the balance. Held cells are passed over by
# global_connect, so they are connected first.
global_connect
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
estimate_parasitics -placement

# setup and hold at both corners
repair_design
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_MARGIN) \
  -hold_margin $::env(HOLD_MARGIN) \
  -repair_tns 100 \
  -verbose

legalize
check_placement -verbose
estimate_parasitics -placement

global_connect
report_stage 5_cts
report_top_clock $level_dir/reports/5_cts_clock.rpt
report_cts -out_file $level_dir/reports/5_cts_buffers.rpt

write_checkpoint 5_cts

check_supplies
check_constraints
