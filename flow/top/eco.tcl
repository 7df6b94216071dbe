source flow/top/setup.tcl
source flow/top/band.tcl
source flow/top/route_common.tcl
source flow/top/clock.tcl
source flow/top/clock_balance.tcl
source flow/top/hold_chains.tcl
source flow/top/scan_case.tcl

# Post-route ECO on the routed top, in three stages, each on the extraction
# of the stage before it (ECO_SOURCE, written as ECO_NAME):
# - swap (6_eco, from the route): the tile clocks balanced by swaps of
#   their own buffers to slower flavours, setup repair by swaps to faster
#   flavours and hold repair by swaps to slower ones (swap_clock_balance,
#   swap_setup and swap_hold in flow/top/hold_chains.tcl). The flavours share their
#   layout but for the threshold layers, so the route and its extraction
#   stay, and the stage takes minutes.
# - full (6_eco_2_edit): only where setup or hold is still negative at SS
#   or FF, or a pin breaks its slew or capacitance limit.
#   It balances the clock as in flow/top/clock_balance.tcl, adds hold delay
#   chains and repairs slew, capacitance, fanout and setup. Only timing
#   moves that keep every other cell's pins and nets as they are (sizing,
#   Vt swap and new buffers) are allowed: buffer removal, pin swaps and gate
#   cloning would leave routed wires on pins that changed net. New and
#   resized cells are legalized with all others locked, and the nets on
#   their pins and on their row neighbours' pins get new guides. Then every
#   signal wire of the top is destroyed, and the stage writes the database
#   with its guides and no signal wires, and in reports/<name>_route.txt
#   whether the next stage routes it ("route") or keeps the route ("keep").
#   The router's incremental mode, which routes only the nets without wires
#   around the kept ones, stopped with DRT-1231 in T21c, T25 and T26e, the
#   last time on a pin whose net it had routed itself, so that no restart
#   could change its input; a route from the guides takes about as long
#   (3 h 46 min in T26, against 2 h 45 min for the first two of the
#   incremental router's passes in T26e).
# - route (6_eco_2, from 6_eco_2_edit): the whole top routed again from the
#   guides, as in the route stage, or the route and extraction kept where
#   the edit stage changed no wire. It is a stage of its own, so that a
#   route stopped with a session starts again from the edits.
# - patch (6_eco_2_edit, from 6_1_global_route): a finished edit stage's
#   changes, written by make top-eco-patch, applied to the kept guides
#   (flow/top/eco_patch.tcl), so that the route stage starts without the
#   first route. The stage stops unless the database is the one that the
#   patch was written against and the result the edit stage's.
# - swap again (6_eco_3, from 6_eco_2), for what the full stage leaves.
# Each stage also repairs the scan inputs' hold in shift mode
# (constrain_scan_hold in flow/top/hold_chains.tcl).

set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set source $::env(ECO_SOURCE)
set name $::env(ECO_NAME)
set attempt [expr {[info exists ::env(ROUTE_ATTEMPT)] ? $::env(ROUTE_ATTEMPT) : 1}]
if {$attempt > 1} {
  load_top_checkpoint $level_dir/${name}_unrouted.odb
} else {
  file delete $level_dir/${name}_restart_nets.txt
  load_top_checkpoint $level_dir/$source.odb
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# the route stage reads whether its source kept its wires
set decision_file $level_dir/reports/${source}_route.txt
if {$mode eq "route"} {
  set fh [open $decision_file]
  set decision [string trim [read $fh]]
  close $fh
  if {$decision ni {route keep}} {
    error "$decision_file says '$decision', neither route nor keep"
  }
} else {
  set decision none
  file delete $level_dir/reports/${name}_route.txt
}
if {$attempt == 1 && $decision ne "route" && $mode ne "patch"} {
  dict for {corner tag} $kit_corners {
    read_spef -corner $corner $level_dir/$source.spef
  }
}

proc keep_route {source name} {
  global level_dir
  write_checkpoint $name
  file copy -force $level_dir/$source.spef $level_dir/$name.spef
  report_stage $name
  write_decision $name keep
}

proc write_decision {name decision} {
  set fh [open $::level_dir/reports/${name}_route.txt w]
  puts $fh $decision
  close $fh
}

# signal nets of two or more pins without wires
proc unrouted_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# signal nets of two or more pins with neither wires nor guides
proc unguided_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"
        && [llength [$net getGuides]] == 0} {
      incr count
    }
  }
  return $count
}

constrain_scan_hold
if {$mode eq "route" && $decision eq "keep"} {
  puts "eco route: $source kept the wires, its route and extraction stay"
  file delete $level_dir/${name}_unrouted.odb
  keep_route $source $name
} elseif {$mode eq "route" && $attempt == 1} {
  set without [unguided_count]
  if {$without > 0} {
    error "$without signal nets of $source have neither wires nor guides"
  }
  puts "eco route: the whole top routed again from the guides of $source"
  route_and_check $name 1
} elseif {$mode eq "route"} {
  # restart of the route stage
  puts "eco $mode, attempt $attempt, from ${name}_unrouted"
  # A restart changes the router's input only through listed nets that
  # still have wires in the unrouted checkpoint. Where every listed net was
  # already unrouted (T26e: the D pin of a foot flop whose net the stage had
  # routed again), the attempt would repeat the one that failed.
  set fh [open $level_dir/${name}_restart_nets.txt]
  set listed [lsort -unique [split [string trim [read $fh]] \n]]
  close $fh
  set wired 0
  foreach net_name $listed {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired == 0} {
    error "restart: none of the [llength $listed] listed nets has wires in ${name}_unrouted, so attempt $attempt would repeat the route that stopped"
  }
  unroute_listed $name
  route_and_check $name 1
} elseif {$attempt > 1} {
  error "only the route stage restarts, not the $mode stage"
} elseif {$mode eq "patch"} {
  source flow/top/eco_patch.tcl
  global_route -start_incremental
  set counts [apply_patch $::env(ECO_PATCH) $level_dir/reports]
  global_route -end_incremental
  puts "eco patch: [join [lmap {kind count} $counts {expr {"$kind $count"}}] {, }]"
  # as in the edit stage, the route stage routes every signal net from its
  # guides
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco patch: the wires of $destroyed nets destroyed"
  write_checkpoint $name
  write_decision $name route
} else {
  set masters [instance_masters]
  set unrouted [unrouted_count]
  set worst {}
  foreach corner {slow fast} {
    lappend worst [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
  }
  set electrical [with_scan_en_free {expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}}]
  puts [format "eco %s from %s: worst setup %.1f (SS) %.1f (FF), hold %.1f (SS) %.1f (FF) ps, %d slew and capacitance violations" \
    $mode $source [lindex $worst 0] [lindex $worst 2] [lindex $worst 1] [lindex $worst 3] $electrical]

  if {$mode eq "swap"} {
    swap_clock_balance $::env(BALANCE_TOLERANCE) $::env(ECO_HOLD_MARGIN)
    swap_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
    swap_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)
    # every changed cell must keep its place and its layout but for the flavour
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      set was [dict get $masters [$inst getName]]
      set now [[$inst getMaster] getName]
      if {$was ne $now && [regsub {_(SL|L|R)$} $was ""] ne [regsub {_(SL|L|R)$} $now ""]} {
        puts "eco: [$inst getName] changed from $was to $now"
        incr moved
      }
    }
    if {$moved > 0 || [llength [[ord::get_db_block] getInsts]] != [dict size $masters]} {
      error "the swap stage changed cells other than by flavour"
    }
    if {[unrouted_count] != $unrouted} {
      error "the swap stage left [expr {[unrouted_count] - $unrouted}] more nets without wires"
    }
    keep_route $source $name
  } elseif {[tcl::mathfunc::min 0.0 {*}$worst] >= 0.0 && $electrical == 0} {
    puts "eco: no negative slack and no slew or capacitance violation, the route stays"
    keep_route $source $name
  } else {
    global_route -start_incremental
    set split_sources {}
    balance_clock "routed"
    fix_hold $::env(ECO_HOLD_MARGIN) $hold_setup_room
    with_scan_en_free {repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)}
    repair_timing -setup \
      -setup_margin $::env(ECO_SETUP_MARGIN) \
      -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
      -repair_tns 100 \
      -max_iterations 6000 \
      -verbose

    # New and resized cells, the clock step's among them, are legalized and
    # their nets routed again, with the clock nets that lost loads to a split.
    set changed [unroute_changed $masters $split_sources]
    puts "eco: $changed nets unrouted and given new guides"
    global_route -end_incremental
    if {$changed > 0} {
      set destroyed 0
      foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      puts "eco: the wires of $destroyed more nets destroyed, the route stage routes the whole top again from its guides"
      write_checkpoint $name
      file delete $level_dir/$name.spef
      write_decision $name route
    } else {
      keep_route $source $name
    }
  }
}

# the clock as routed; the edit stage that leaves the route to the next has
# no parasitics of its new wires
if {[file exists $level_dir/reports/${name}_route.txt] && $mode in {full patch}} {
  set fh [open $level_dir/reports/${name}_route.txt]
  set left [string trim [read $fh]]
  close $fh
  if {$left eq "route"} {
    exit 0
  }
}
set offsets [tile_offsets slow $::env(TILE_LIB_SLOW)]
set clock_lines [list [offset_line "after $name, slow" $offsets] \
  [offset_line "after $name, fast" [tile_offsets fast $::env(TILE_LIB_FAST)]]]
set fh [open $level_dir/reports/${name}_clock.rpt w]
puts $fh [join $clock_lines \n]
close $fh
puts [join $clock_lines \n]
report_top_clock $level_dir/reports/${name}_clock_clock.rpt
