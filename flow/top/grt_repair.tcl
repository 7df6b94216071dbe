source flow/top/setup.tcl
source flow/top/band.tcl
source flow/top/centre_line.tcl
source flow/top/grt_common.tcl
source flow/top/clock.tcl
source flow/top/clock_balance.tcl
source flow/top/hold_chains.tcl
source flow/top/scan_case.tcl

# Timing repair on global routing parasitics. The stage ends with the repaired
# cells legalized, and the next stage (flow/top/global_route.tcl) keeps this
# route's guides and routes again only the nets that the legalization left
# stale. An incremental reroute after the last legalization did not end in
# two runs (more than two hours in one).

# the wall time of each step goes to the log, for the run table
set ::stage_start [clock seconds]
proc step_time {step} {
  set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
  puts [format "step %s ended at %.1f min" $step $minutes]
}

set ::clock_tree_built 1
load_top_checkpoint $level_dir/5_cts.odb
set_upper_adjustment

# tile clock nets
# In T12 the tile tree's nets ran 70 to 150 um on M6 and M7 beside the column
# buses, and once routed and extracted the tile flops were clocked 53 to 118 ps
# after the registers' mean at SS, against at most 29.6 ps at the tree stage,
# which made the hold misses into the tiles. Every net between the clock
# port's buffers and a tile clock pin is routed at twice the spacing, which
# keeps the buses off it. It keeps the layers' own width: the width tables of
# M4 to M7 allow only the default and five times it, and a rule at twice the
# width (T21) left Rect Only violations that the router did not clear. Routed
# at that width without the rule (T21b), the tile flops came 5.6 to 64.6 ps
# after the registers' mean at SS, where the balance on the global route had
# put them within -6.6 to +1.6 ps. Routed alone in a trial on T21's guides,
# the rule's 371 nets at twice the spacing had 14 violations after two passes
# (metal spacing, shorts, end-of-line and cut spacing; no Rect Only). The
# route keeps the rule, so both routes see the same wire.
create_ndr -name clock_2s \
  -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set tile_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL" && [$net getBTermCount] == 0 && ![dict exists $tile_clock_nets [$net getName]]} {
    dict set tile_clock_nets [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      error "tile clock net [$net getName] has no buffer as its driver"
    }
    set net [[$driver findITerm A] getNet]
  }
}
foreach name [dict keys $tile_clock_nets] {
  assign_ndr -ndr clock_2s -net $name
}
puts "[dict size $tile_clock_nets] tile clock nets at twice the spacing"

# Congestion is allowed in the router, so that the usage and the overflow are
# reported before the stage stops on any overflow.
pin_access
set summary [route_and_report $level_dir/reports/6_1_repair_congestion.rpt \
  $level_dir/reports/6_1_repair_global_route.grt]
report_centre_line $level_dir/reports/6_1_repair_centre_line.rpt
step_time "global route"
set overflow [overflow_of $summary]
if {$overflow > 0} {
  error "global routing leaves $overflow overflowing edges"
}
estimate_parasitics -global_routing
report_stage 6_1_global_route_unrepaired

# clock balance on global route parasitics
# On this route the registers were clocked about 100 ps later against the
# tiles than at the tree stage, which put 7,218 endpoints from the tiles into
# the column feet under the hold margin. The held clock cells are released
# for the balance, and the clock buffers are held again for the repair.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
# The balance is read again on a new estimate after each round, and
# repeated while a round still changes the tree. After T22's single round the
# stage read the tiles at -11.4 to +3.5 ps from the registers' mean at SS,
# and its repair database, read in a new session on the same views, at -28.8
# to +4.3 ps, with no clock cell changed in between but by legalization moves
# under 2 um. The global route estimate keeps the nets that the edits marked
# invalid, and only the placement estimate clears them.
set all_clock_lines {}
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
  set masters [instance_masters]
  global_route -start_incremental
  set changes [balance_clock "global route, round $round"]
  lappend all_clock_lines {*}$clock_lines
  puts "clock balance round $round: [unroute_changed $masters $split_sources] nets routed again"
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if {$changes == 0} {
    break
  }
}
set clock_lines $all_clock_lines
step_time "clock balance"

# Clock gates are left free. When a repair has to buffer the enable net of a
# held gate, repair_design stops with RSZ-3006 (T18, the request gate of the
# column-1 foot), so any gate whose master the repair changes is listed.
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
lappend clock_lines [offset_line "balanced, slow" [tile_offsets slow $::env(TILE_LIB_SLOW)]] \
  [offset_line "balanced, fast" [tile_offsets fast $::env(TILE_LIB_FAST)]]
set fh [open $level_dir/reports/6_1_clock.rpt w]
puts $fh [join $clock_lines \n]
close $fh
puts [join $clock_lines \n]
report_top_clock $level_dir/reports/6_1_clock_clock.rpt

# repair on global route parasitics
# The balance's edits leave nets marked invalid in the estimator, and the
# repair commands stop on any such net (EST-0104), so the balance ends on a
# placement estimate replaced by the global route's.
# Routing lengthens the long nets beyond their global route, and in T21c's
# sign-off 280 of the 415 pins over the slew limit at SS were within a fifth
# of it, and three input buffers drove up to 20% over their capacitance
# limit. The repair keeps that much room.
with_scan_en_free {repair_design -slew_margin 20 -cap_margin 20}
step_time "repair_design"
global_route -start_incremental
# tie cells
# The floorplan gives each tie load its own tie cell, before any cell is
# placed, and the ties join no band group, so the legalizer kept them out of
# the band regions: in T22's repair stage 273 of the 665 ties stood over 10 um
# from their load and up to 165 um, and T21c's sign-off read slews up to
# 1.27 ns at SS on router decode inputs tied that way. The ties are made
# again next to their loads here, and join the group of the region that they
# lie in at the legalization (T22's repair database: all within 3.2 um).
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[kit_cell TIELOx1]/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[kit_cell TIEHIx1]/H] 0]
legalize
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup \
  -setup_margin $::env(SETUP_MARGIN) \
  -repair_tns 100 \
  -max_iterations 6000 \
  -verbose
step_time "setup repair"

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

# hold chains on global route parasitics
# Every change after detailed routing costs a whole new detailed route (in
# T21b the first ECO stage's 1,304 new and resized cells gave 41,294
# violations in the router's first pass, against 24,390 in the route
# itself, and that pass took 37 minutes), so hold is repaired here, before
# the route, by the delay chains of flow/top/hold_chains.tcl, and the ECO
# takes what routing leaves. repair_timing -hold visited the thousands of
# misses from the tiles' seed outputs into the leaf FIFOs of the feet (5,494
# in T19) at 27 to 35 a minute. The chains come after the last legalization,
# which leaves the other cells legal, and are legalized with those locked;
# their nets get guides in the next stage, with the other stale nets.
set masters [instance_masters]
constrain_scan_hold
fix_hold $::env(HOLD_MARGIN) $hold_setup_room
puts "hold chains: [unroute_changed $masters {}] nets without guides"
step_time "hold chains"
report_stage 6_1_repair

write_checkpoint 6_1_repair
