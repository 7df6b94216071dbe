source flow/common/setup.tcl

# The clock gate that drives a register clock pin, through the buffers of the
# tree, or "" for a register on the ungated clock.
proc clock_gate_of {pin} {
  global gate_of_net
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[info exists gate_of_net($net)]} {
    return $gate_of_net($net)
  }
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  if {$driver eq ""} {
    set gate ""
  } else {
    set inst [get_cells -of_objects $driver]
    if {[string match BUF* [get_property $inst ref_name]]} {
      set gate [clock_gate_of [get_pins [get_full_name $inst]/A]]
    } else {
      set gate [get_full_name $inst]
    }
  }
  set gate_of_net($net) $gate
  return $gate
}

# mean late arrival of the registers behind each clock gate
proc clock_gate_arrivals {} {
  global gate_of_net
  array unset gate_of_net
  set groups {}
  foreach pin [all_registers -clock_pins] {
    dict lappend groups [clock_gate_of $pin] [get_property $pin arrival_max_rise]
  }
  return [dict map {gate arrivals} $groups {expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}}]
}

load_checkpoint $level_dir/4_place.odb
estimate_parasitics -placement

# scan enable
# repair_design passes over a net under case analysis, and the SDC holds
# scan_en at 0, so its 8,400 loads come here unbuffered. The case analysis is
# lifted while that net is repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# clock tree
# Clock wires are estimated on M5 (set_analysis). The clock gates are the
# RTL's own cells and keep their drive. Dummy loads are left out, because the
# tree builder picks them from a library that has no LEF master here
# (CTS-0118).
repair_clock_inverters
clock_tree_synthesis \
  -buf_list [lmap cell $::env(CTS_BUFFERS) {kit_cell $cell}] \
  -root_buf [kit_cell $::env(CTS_ROOT_BUFFER)] \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load
estimate_parasitics -placement
detailed_placement

# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_analysis
estimate_parasitics -placement
report_stage 5_cts_tree

# clock gate balance
# The tree builder leaves the registers behind the large clock gates up to
# 50 ps ahead of the ungated ones. Each gate that is early by more than
# CTS_GATE_TOLERANCE gets a buffer ahead of its clock pin, one a round, which
# also gives its enable path that much more time.
set tolerance $::env(CTS_GATE_TOLERANCE)
set delays 0
for {set round 0} {$round < 8} {incr round} {
  set arrivals [clock_gate_arrivals]
  set target [dict get $arrivals ""]
  set early [dict keys [dict filter $arrivals script {gate arrival} {
    expr {$gate ne "" && $arrival < $target - $tolerance}
  }]]
  puts [format "round %d: %d clock gates more than %.0f ps ahead of %.1f ps" \
    $round [llength $early] $tolerance $target]
  if {[llength $early] == 0} {
    break
  }
  foreach gate $early {
    set clock_pin [get_pins $gate/CLK]
    set location [[sta::sta_to_db_inst [get_cells $gate]] getLocation]
    insert_buffer -buffer_cell [kit_cell $::env(CTS_DELAY_BUFFER)] -load_pins $clock_pin \
      -location [lmap dbu $location {ord::dbu_to_microns $dbu}] \
      -buffer_name clkdelay_$delays -net_name clkdelay_net
    incr delays
  }
  estimate_parasitics -placement
}
puts "$delays delay buffers ahead of clock gates"
detailed_placement

# Every driver of a clock net, clock gates included, is held from here on.
# Timing repair would otherwise swap the flavour of clock buffers and remove
# the delay buffers, which undoes the balance. Held cells are passed over by
# global_connect, so they are connected first.
global_connect
foreach net [[ord::get_db_block] getNets] {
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

detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
report_stage 5_cts

# clock tree report
set arrivals [clock_gate_arrivals]
set lines [list \
  [format "clock gates %d, delay buffers %d" [expr {[dict size $arrivals] - 1}] $delays] \
  [format "group mean late arrival %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]]
dict for {corner tag} $kit_corners {
  if {[catch {mean_clock_arrival clk $corner} mean]} {
    puts $::errorInfo
    error $mean
  }
  lappend lines [format "mean insertion delay %s %.1f ps" $corner $mean]
}
set fh [open $level_dir/reports/5_cts_clock.rpt w]
puts $fh [join $lines \n]
close $fh
dict for {corner tag} $kit_corners {
  report_clock_skew -setup -scenes $corner >> $level_dir/reports/5_cts_clock.rpt
  report_clock_skew -hold -scenes $corner >> $level_dir/reports/5_cts_clock.rpt
  report_clock_latency -scenes $corner >> $level_dir/reports/5_cts_clock.rpt
}
report_cts -out_file $level_dir/reports/5_cts_buffers.rpt

write_checkpoint 5_cts

check_supplies
check_constraints
