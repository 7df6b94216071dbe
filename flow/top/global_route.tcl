source flow/top/setup.tcl
source flow/top/centre_line.tcl
source flow/top/grt_common.tcl

# Guides for the detailed router: the global route that the repair stage
# (flow/top/grt_repair.tcl) timed and repaired on, kept in its database, with
# the nets whose guides no longer reach a pin routed again. A whole global
# route of the repaired placement routes the congested feet differently and
# undoes the repair: in T17r it read -896.3 ps at SS against -24.8 ps on the
# repair's own route. The repair stage's last legalization moves cells
# without updating their guides, so those nets are routed again here.

set ::clock_tree_built 1
load_top_checkpoint $level_dir/6_1_repair.odb
set_upper_adjustment
set block [ord::get_db_block]

# The clock cells have been held since the tree stage. They are released,
# since pins of stale nets are taken off below and global_connect passes over
# held cells.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

# pins of a net that lie outside every guide box of the net
proc uncovered_iterms {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  set uncovered {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set covered 0
    foreach box $boxes {
      if {[$pin xMax] >= [$box xMin] && [$pin xMin] <= [$box xMax]
          && [$pin yMax] >= [$box yMin] && [$pin yMin] <= [$box yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend uncovered $iterm
    }
  }
  return $uncovered
}

# nets with two or more pins of which one lies outside every guide box
proc stale_nets {block} {
  set stale {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[llength [uncovered_iterms $net]] > 0} {
      lappend stale $net
    }
  }
  return $stale
}

set stale [stale_nets $block]
set lines [list "nets whose guides miss a pin: [llength $stale]"]

# The incremental router routes a dirty net again only when its pins differ
# from those it was loaded with. The pins of a stale net that lie outside its
# guides are taken off the net while the router loads the guides and put back
# once it listens, so that only the stale nets are routed again. Moving their
# cells instead rerouted every net of those cells (2,357 nets for 228 stale
# ones in T21), and the rerouted long nets lost their upper layers. The
# router loads the other nets' routes from their guides but starts the
# incremental pass on an empty usage map, so its congestion figures cover the
# rerouted nets only; the detailed router's violations judge the whole.
set detached {}
foreach net $stale {
  foreach iterm [uncovered_iterms $net] {
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
}
estimate_parasitics -global_routing
# The incremental pass sees none of the other nets' usage, so it put the long
# stale nets on M2 and M3, where the full route had taken them up. In T22 115
# nets lost over 20 um of M4 to M7 each, and setup at SS fell from +10.4 ps
# after the repair to -61.3 ps (the column-0 foot's FIFO read select, 81 ps
# of wire on one M3 segment). With M2 and M3 derated for this pass the same
# stage read +3.0 ps.
foreach layer {M2 M3} {
  set_global_routing_layer_adjustment $layer $::env(GRT_STALE_LOWER_ADJUSTMENT)
}
global_route -start_incremental
foreach pair $detached {
  lassign $pair iterm net
  $iterm connect $net
}
# OpenSTA keeps the clock network that it found while the pins were off, and
# a pin put back on a clock net does not renew it: in T22 that left 335
# register clock pins unclocked and 330 endpoints unconstrained. Defining the
# clocks again renews it.
read_constraints $::env(SDC_FILE)
utl::teeStringBegin
global_route -end_incremental -verbose
set summary [utl::teeStringEnd]
set fh [open $level_dir/reports/6_1_global_route.grt w]
puts $fh $summary
close $fh
lappend lines "pins taken off and put back: [llength $detached]"
if {[regexp {rerouting (\d+) nets} $summary -> rerouted]} {
  lappend lines "nets routed again: $rerouted"
} else {
  error "no count of rerouted nets in the incremental global route's log"
}
set overflow [overflow_of $summary]
if {$overflow > 0} {
  error "the incremental global route leaves $overflow overflowing edges"
}
set left [stale_nets $block]
lappend lines "nets whose guides still miss a pin: [llength $left]"
foreach net $left {
  lappend lines "  [$net getName]"
}
set fh [open $level_dir/reports/6_1_guides.rpt w]
puts $fh [join $lines \n]
close $fh
puts [join $lines \n]
report_centre_line $level_dir/reports/6_1_centre_line.rpt
estimate_parasitics -global_routing

# ASAP7 has no antenna rules and no diode cell, so both commands are
# expected to find nothing.
repair_antennas
check_antennas -report_file $level_dir/reports/6_1_antennas.rpt

global_connect
report_stage 6_1_global_route

write_checkpoint 6_1_global_route

check_supplies
check_constraints
