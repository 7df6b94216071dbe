source flow/top/setup.tcl
source flow/top/band.tcl
source flow/top/clock.tcl
source flow/top/scan_case.tcl

set ::clock_tree_built 1
load_top_checkpoint $level_dir/5_2_cts_balance.odb
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

# Every driver of a clock net but the clock gates is held from here on.
# Timing repair would otherwise swap the flavour of clock buffers and remove
# the delay buffers, which undoes the balance. Held cells are passed over by
# global_connect, so they are connected first. Clock gates are left free,
# as in the repair stage: when a repair has to buffer the enable net of a
# held gate, repair_design stops with RSZ-3006 (T22, the request gate of the
# column-0 foot, once the hub sat in the middle of the strip), so any gate
# whose master the repair changes is listed.
global_connect
set gate_masters {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          dict set gate_masters [$inst getName] [[$inst getMaster] getName]
        } else {
          $inst setDoNotTouch 1
        }
      }
    }
  }
}
estimate_parasitics -placement

# setup and hold at both corners
with_scan_en_free {repair_design}
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_MARGIN) \
  -hold_margin $::env(HOLD_MARGIN) \
  -repair_tns 100 \
  -verbose

set changed 0
dict for {name master} $gate_masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts "clock gate $name: $master replaced by $now"
    incr changed
  }
}
puts "$changed of [dict size $gate_masters] clock gates changed master in the repair"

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
