source flow/common/setup.tcl
source flow/top/route_common.tcl
source flow/top/scan_case.tcl

# Electrical repair of the routed tile (6_2_repair, from 6_route).
#
# The repair at the global route judges slew and capacitance on the global
# router's parasitics, and the detailed route can leave a net over its limit
# there (T27: a read-address decode net of u_config, a BUFx10 to 90 loads, at
# up to 0.3453 ns at FF in sign-off against the 0.32 ns limit). This stage reads the
# route's extraction at each corner and, where any pin breaks its slew,
# capacitance or fanout limit, repairs every such net with repair_design,
# legalizes the new and resized cells with all others locked, takes the wires
# off the nets on their pins and on their row neighbours' pins, and routes
# those nets again around the kept wires. The result is extracted again,
# and the round repeats, at most REPAIR_ROUNDS times; the stage stops unless
# no pin then breaks a limit. Where the route leaves no violation, the route
# and its extraction are kept as they are.
#
# The router can stop with DRT-1231 (a pin without access point) on a net
# that kept its wires; the stage then exits with status 3 and
# flow/top/restart.sh runs it again from its unrouted checkpoint with that
# net's wires taken off too (route_common.tcl).

set ::clock_tree_built 1
set name 6_2_repair
set source 6_route
set attempt [expr {[info exists ::env(ROUTE_ATTEMPT)] ? $::env(ROUTE_ATTEMPT) : 1}]

# The counts, reports and repair run with scan_en's case analysis lifted
# (flow/top/scan_case.tcl), so that the scan enable's nets are judged too.
proc electrical_count {} {
  return [with_scan_en_free {expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}}]
}

proc write_electrical {file} {
  with_scan_en_free {report_check_types -max_slew -max_capacitance -max_fanout -violators > $file}
}

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# New and resized cells are legalized with every other cell locked; the
# nets on their pins and on the pins of the cells that they abut in their
# row lose their wires. Returns the number of nets unrouted.
proc unroute_changed {masters} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
      dict set changed $inst_name $inst
    }
  }
  puts "repair: [dict size $changed] cells added or resized"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set gap [ord::microns_to_dbu 0.2]
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set touched $changed
  dict for {inst_name inst} $changed {
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$x1 >= [$box xMin] - $gap && $x0 <= [$box xMax] + $gap} {
        dict set touched [$other getName] $other
      }
    }
  }
  puts "repair: [expr {[dict size $touched] - [dict size $changed]}] abutting cells"
  set unrouted {}
  dict for {inst_name inst} $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set unrouted [$net getName] $net
      }
    }
  }
  dict for {net_name net} $unrouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $unrouted]
}

# one line of the stage's summary, kept in a file so that a restarted
# route continues it
proc add_summary {line} {
  set fh [open $::level_dir/reports/${::name}_repair.rpt a]
  puts $fh $line
  close $fh
  puts "repair: $line"
}

proc repair_round {round} {
  set masters [instance_masters]
  global_route -start_incremental
  with_scan_en_free {repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)}
  set unrouted [unroute_changed $masters]
  global_route -end_incremental
  add_summary "round $round: $unrouted nets routed again"
  set fh [open $::level_dir/${::name}_round.txt w]
  puts $fh $round
  close $fh
  route_and_check $::name 1
}

set max_rounds $::env(REPAIR_ROUNDS)
if {$attempt > 1} {
  # restart of a round's route after DRT-1231
  puts "repair: attempt $attempt, from ${name}_unrouted"
  load_checkpoint $level_dir/${name}_unrouted.odb
  set round [string trim [exec cat $level_dir/${name}_round.txt]]
  unroute_listed $name
  route_and_check $name 1
} else {
  file delete $level_dir/${name}_restart_nets.txt $level_dir/reports/${name}_repair.rpt
  load_checkpoint $level_dir/$source.odb
  dict for {corner tag} $kit_corners {
    read_spef -corner $corner $level_dir/$source.spef
  }
  write_electrical $level_dir/reports/${name}_before.rpt
  set round 0
}

while 1 {
  set count [electrical_count]
  add_summary "after round $round: $count pins over a slew, capacitance or fanout limit"
  if {$count == 0} {
    break
  }
  if {$round >= $max_rounds} {
    write_electrical $level_dir/reports/${name}_electrical.rpt
    error "$count slew, capacitance or fanout violations remain after $round rounds (reports/${name}_electrical.rpt)"
  }
  incr round
  repair_round $round
}

if {$round == 0} {
  puts "repair: no pin of $source breaks a limit, the route and its extraction stay"
  write_checkpoint $name
  file copy -force $level_dir/$source.spef $level_dir/$name.spef
  report_stage $name
  check_constraints
}
write_electrical $level_dir/reports/${name}_electrical.rpt
