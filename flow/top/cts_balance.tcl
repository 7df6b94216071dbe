source flow/top/setup.tcl
source flow/top/band.tcl
source flow/top/clock.tcl
source flow/common/scan.tcl
source flow/top/scan_order.tcl

set ::clock_tree_built 1
load_top_checkpoint $level_dir/5_1_cts_tree.odb
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

# clock balance
# The tree builder balances the sinks of each clock net that it builds, but
# not the gated branches against each other nor the register tree against the
# tiles: after the tree the registers' arrivals spread by about 190 ps at the
# slow corner, and hold repair of the scan paths between neighbours on
# different branches ran out of buffers (12,053 buffers, -87.4 ps left). The
# registers are therefore grouped by the cell that drives their clock pins
# (a leaf buffer or a clock gate), and every group and every tile is brought
# up to the latest of them:
# - while the tiles' flops are later than every register group, the register
#   tree is delayed where the tile tree leaves it;
# - then, against a fixed target, each branch of the tree is delayed as high
#   up as all the groups below it allow, and each early tile ahead of its
#   clock pin, by buffers of about CTS_DELAY_STEP each. Where a chain of
#   buffers drives registers, only its last one is a clock buffer: a chain of
#   clock buffers gave about 25 ps a buffer and overshot the target by up to
#   56 ps.
set port_net [[$block findBTerm clk] getNet]
set register_root ""
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![string match clktile_* [$inst getName]] && ![string match clkdelay_* [$inst getName]]} {
    set register_root $inst
  }
}
if {$register_root eq ""} {
  error "no register tree root on clk"
}
puts "register tree root [$register_root getName]"

set tolerance $::env(CTS_TOLERANCE)
set step $::env(CTS_DELAY_STEP)
set insertion [tile_insertion $::env(TILE_LIB_SLOW)]
set delays 0

# Put count delay buffers ahead of load pins that share one net (odb iterms),
# chained, and mark the new nets as clock nets. The cells are made in the
# database directly: insert_buffer rebuilds the clock network at each call,
# which took minutes a round here.
proc delay_pins {loads count x y {cell ""}} {
  global delays
  set block [ord::get_db_block]
  if {$cell eq ""} {
    set cell $::env(CTS_DELAY_BUFFER)
  }
  set master [[ord::get_db] findMaster [kit_cell $cell]]
  set net [[lindex $loads 0] getNet]
  foreach load $loads {
    if {[$load getNet] ne $net} {
      error "delay_pins: the load pins are on different nets"
    }
  }
  set chain_master [[ord::get_db] findMaster [kit_cell $::env(CTS_DELAY_BUFFER)]]
  for {set i 0} {$i < $count} {incr i} {
    # the last buffer drives the loads, the ones before it drive one buffer
    set inst [odb::dbInst_create $block [expr {$i == $count - 1 ? $master : $chain_master}] clkdelay_$delays]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block clkdelay_net_$delays]
    $output setSigType CLOCK
    $net setSigType CLOCK
    [$inst findITerm A] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$inst findITerm Y] connect $output
    set net $output
    incr delays
  }
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers for a lag in ps. A buffer goes in only where it takes off at least
# 70% of its own delay, so that a group overshoots the target by at most 30%
# of a buffer.
proc buffers_for {lag {gain ""}} {
  global step tolerance
  if {$gain eq ""} {
    set gain $step
  }
  if {$lag <= $tolerance} {
    return 0
  }
  return [expr {int(floor($lag / $gain + 0.3))}]
}

# Mean late arrival of the top's registers of a clock, grouped by the database
# instance that drives their clock pins.
proc register_groups {clock} {
  set tiles [lsort -unique [lmap cell [tile_cells] {get_property $cell ref_name}]]
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $tiles} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      set key port
    } else {
      set key [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    }
    dict lappend groups $key [get_property $pin arrival_max_rise]
  }
  return [dict map {key times} $groups {
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
  }]
}

# The clock tree below a cell: the buffers and clock gates that its output
# drives.
proc tree_children {inst} {
  set children {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set child [$load getInst]
      if {[regexp {^(BUF|ICG)} [[$child getMaster] getName]]} {
        lappend children [list $child $load]
      }
    }
  }
  return $children
}

# The smallest lag of any register group or tile below a cell, or "" if none.
# The tiles count here so that a branch that carries a tile branch is never
# delayed ahead of it for its registers alone.
proc subtree_lag {inst} {
  global lag_of tile_lag_of subtree_memo
  set name [$inst getName]
  if {[info exists subtree_memo($name)]} {
    return $subtree_memo($name)
  }
  set lag [expr {[info exists lag_of($name)] ? $lag_of($name) : ""}]
  if {[info exists tile_lag_of($name)] && ($lag eq "" || $tile_lag_of($name) < $lag)} {
    set lag $tile_lag_of($name)
  }
  foreach child [tree_children $inst] {
    set below [subtree_lag [lindex $child 0]]
    if {$below ne "" && ($lag eq "" || $below < $lag)} {
      set lag $below
    }
  }
  set subtree_memo($name) $lag
  return $lag
}

# Walk down from a cell and delay each branch as high in the tree as its
# whole subtree allows: a branch whose every group lags gets the buffers ahead
# of its input, and the groups below it count them as taken. The tile tree is
# left to the tile rounds.
proc delay_subtree {inst input taken} {
  set lag [subtree_lag $inst]
  if {$lag eq ""} {
    return 0
  }
  set children [tree_children $inst]
  set count [buffers_for [expr {$lag - $taken}]]
  set added 0
  if {$count > 0 && $input ne ""} {
    lassign [iterm_centre $input] x y
    delay_pins [list $input] $count $x $y
    set taken [expr {$taken + $count * $::step}]
    incr added $count
  }
  foreach child $children {
    if {![string match clktile_* [[lindex $child 0] getName]]} {
      incr added [delay_subtree {*}$child $taken]
    }
  }

  # Registers that a cell drives beside later branches (a leaf buffer that
  # also feeds clock gates) get their own buffers, a clock buffer first, since
  # it drives them all.
  set name [$inst getName]
  if {[info exists ::lag_of($name)]} {
    set count [buffers_for [expr {$::lag_of($name) - $taken}]]
    if {$count > 0} {
      set pins {}
      set xs 0
      set ys 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isOutputSignal] && ![regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
            lappend pins $load
            lassign [iterm_centre $load] x y
            incr xs $x
            incr ys $y
          }
        }
      }
      delay_pins $pins $count [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}] \
        [lindex $::env(CTS_BUFFERS) 0]
      incr added $count
    }
  }
  return $added
}

proc balance_round {clock root target} {
  global lag_of tile_lag_of subtree_memo insertion
  array unset lag_of
  array unset tile_lag_of
  array unset subtree_memo
  set groups [register_groups $clock]
  dict for {key group} $groups {
    set lag_of($key) [expr {$target - [lindex $group 0]}]
  }
  foreach pin [tile_clock_pins] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    set lag [expr {$target - [get_property $pin arrival_max_rise] - $insertion}]
    if {![info exists tile_lag_of($name)] || $lag < $tile_lag_of($name)} {
      set tile_lag_of($name) $lag
    }
  }
  set added 0
  foreach child [tree_children $root] {
    incr added [delay_subtree {*}$child 0.0]
  }
  return $added
}

proc group_span {groups} {
  set means [lmap {key group} $groups {lindex $group 0}]
  return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# First the register side of the tile tree's feed against the tiles.
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  lassign [group_span [register_groups clk]] earliest_group latest_group
  set tile_times [lmap pin [tile_clock_pins] {expr {[get_property $pin arrival_max_rise] + $insertion}}]
  set latest_tile [tcl::mathfunc::max {*}$tile_times]
  puts [format "root round %d: register groups %.1f to %.1f ps, tile flops %.1f to %.1f ps" $round \
    $earliest_group $latest_group [tcl::mathfunc::min {*}$tile_times] $latest_tile]
  set count [buffers_for [expr {$latest_tile - $latest_group}]]
  if {$count == 0} {
    break
  }
  foreach input [register_feeds] {
    lassign [iterm_centre $input] x y
    delay_pins [list $input] $count $x $y
  }
  estimate_parasitics -placement
}

# Then every branch and every tile against one target, which stays fixed, so
# that no overshoot can raise it.
set groups [register_groups clk]
set tile_times [lmap pin [tile_clock_pins] {expr {[get_property $pin arrival_max_rise] + $insertion}}]
set target [expr {max([lindex [group_span $groups] 1], [tcl::mathfunc::max {*}$tile_times])}]
puts [format "clk target %.1f ps" $target]
# A tile's clock pin is a large load, so its delays are clock buffers, one a
# round, and the delay that each gave is measured for the next. Every tile is
# timed before any of them gets its buffer: a buffer ahead of one tile's pin
# leaves the net that climbs to the next row without parasitics until the
# next estimate, which timed the tiles above it up to 135 ps early, made
# their next buffer seem worth 112 ps, and left the top row 28 ps early in
# T18.
set tile_before {}
set tile_gain {}
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set added [balance_round clk $register_root $target]
  estimate_parasitics -placement
  set times {}
  foreach pin [tile_clock_pins] {
    dict set times [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] + $insertion}]
  }
  dict for {name time} $times {
    set pin [get_pins $name]
    if {[dict exists $tile_before $name] && $time > [dict get $tile_before $name]} {
      dict set tile_gain $name [expr {$time - [dict get $tile_before $name]}]
    }
    set gain [expr {[dict exists $tile_gain $name] ? [dict get $tile_gain $name] : $step}]
    dict unset tile_before $name
    if {[buffers_for [expr {$target - $time}] $gain] > 0} {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [iterm_centre $iterm] x y
      set y [expr {[[[$iterm getInst] getBBox] yMin] - [ord::microns_to_dbu 2.0]}]
      delay_pins [list $iterm] 1 $x $y [lindex $::env(CTS_BUFFERS) 0]
      dict set tile_before $name $time
      incr added
    }
  }
  estimate_parasitics -placement
  lassign [group_span [register_groups clk]] earliest_group latest_group
  puts [format "clk round %d: %d buffers, register groups %.1f to %.1f ps" $round $added $earliest_group $latest_group]
  if {$added == 0} {
    break
  }
}

# The APB clock has no tiles: its branches meet its latest group.
set pclk_roots [lmap iterm [[[$block findBTerm pclk] getNet] getITerms] {$iterm getInst}]
set target [lindex [group_span [register_groups pclk]] 1]
puts [format "pclk target %.1f ps" $target]
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set added 0
  foreach root $pclk_roots {
    array unset ::lag_of
    array unset ::subtree_memo
    dict for {key group} [register_groups pclk] {
      set ::lag_of($key) [expr {$target - [lindex $group 0]}]
    }
    incr added [delay_subtree $root [lindex [lmap iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {set iterm} else {continue}}] 0] 0.0]
  }
  estimate_parasitics -placement
  puts "pclk round $round: $added buffers"
  if {$added == 0} {
    break
  }
}
puts "$delays delay buffers in the clock trees"

# the balance as it stands, group by group
set lines {}
foreach clock {clk pclk} {
  set groups [register_groups $clock]
  set means [lmap {key group} $groups {lindex $group 0}]
  set lows [lmap {key group} $groups {lindex $group 2}]
  set highs [lmap {key group} $groups {lindex $group 3}]
  lappend lines [format "%s: %d register groups, group means %.1f to %.1f ps, registers %.1f to %.1f ps (slow corner, late)" \
    $clock [dict size $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}
set tile_times [lmap pin [tile_clock_pins] {expr {[get_property $pin arrival_max_rise] + $insertion}}]
lappend lines [format "tile flops: %.1f to %.1f ps" [tcl::mathfunc::min {*}$tile_times] [tcl::mathfunc::max {*}$tile_times]]
lappend lines "$delays delay buffers"
puts [join $lines \n]
legalize

# scan order
# The chains were stitched by placement before the tree existed. Each chain
# keeps its flops, but those that share a clock driver now follow each other,
# so that a shift path crosses between clock groups only where the chain
# moves on to the next group.
set fh [open $level_dir/reports/scan_order.txt w]
puts $fh [join [scan_order_by_clock_driver $::env(TOP_SCAN_FIRST) $::env(TOP_SCAN_CHAINS)] \n]
close $fh
estimate_parasitics -placement

global_connect
report_stage 5_2_cts_balance
report_top_clock $level_dir/reports/5_2_cts_balance_clock.rpt
set fh [open $level_dir/reports/5_2_cts_balance_clock.rpt a]
puts $fh [join $lines \n]
close $fh
write_checkpoint 5_2_cts_balance

check_supplies
check_constraints
