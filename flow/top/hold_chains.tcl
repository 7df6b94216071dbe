# Hold repair by delay chains ahead of the failing loads, a net at a time,
# used by the repair stage on global route parasitics and by the post-route
# ECO on the route's extraction, and not repair_timing -hold. That visits one
# endpoint after another and made 27 to 35 visits a minute on this top, where
# in T19c the tile outputs into the leaf FIFOs missed hold at about 5,000
# flops. The hold buffers (HB*xp67) are barred from synthesis and repair by
# the kit's dont-use list, and are used here only. A net that gains a chain
# loses its parasitics until it is routed. In a trial on T19c's global route
# the next reading read hold 28 ps (FF) and 49 ps (SS) worse than after those
# nets were routed again, so each call reads the needs once, before any chain.

# setup room that a chain must leave at SS beyond its own late delay (ps)
set hold_setup_room 40

# delay of each cell at 3 fF and a 20 ps input slew, without derates (ps)
set hold_cells {
  BUFx2_ASAP7_75t_R   {fast 19.6 slow 35.6}
  HB1xp67_ASAP7_75t_R {fast 26.7 slow 51.6}
  HB2xp67_ASAP7_75t_R {fast 35.1 slow 69.7}
  HB3xp67_ASAP7_75t_R {fast 43.6 slow 86.9}
  HB4xp67_ASAP7_75t_R {fast 52.8 slow 105.9}
}

# The func constraints keep the shift mode's budgets on the scan ports but
# make every path from the scan inputs and to the scan outputs false, since
# the chains carry no functional data while scan_en is held low. No stage
# repaired their hold, and T21c missed it in shift mode by 61.4 ps at FF from
# the scan inputs into the tiles. The repair stages therefore time those
# paths for hold, and for hold only, as shift mode does; shift runs at 10 ns,
# so setup is left out.
proc constrain_scan_hold {} {
  set inputs [get_ports scan_in*]
  set outputs [get_ports scan_out*]
  unset_path_exceptions -from $inputs
  unset_path_exceptions -to $outputs
  set_false_path -setup -from $inputs
  set_false_path -setup -to $outputs
  puts "scan ports timed for hold as in shift mode: [llength $inputs] inputs, [llength $outputs] outputs"
}

# worst need of each failing endpoint pin at each corner (ps)
proc hold_needs {margin} {
  set needs {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [get_property $path_end endpoint]]
      dict set needs $pin $corner [expr {$margin - [get_property $path_end slack]}]
    }
  }
  return $needs
}

# cells in series that cover both needs: the largest cell while the rest
# exceeds it, then the smallest cell that covers what is left
proc hold_chain {need_fast need_slow} {
  set largest [lindex [dict keys $::hold_cells] end]
  set chain {}
  while {1} {
    set chosen ""
    dict for {cell delays} $::hold_cells {
      if {0.95 * [dict get $delays fast] >= $need_fast && 0.95 * [dict get $delays slow] >= $need_slow} {
        set chosen $cell
        break
      }
    }
    if {$chosen ne ""} {
      lappend chain $chosen
      return $chain
    }
    lappend chain $largest
    set need_fast [expr {$need_fast - 0.95 * [dict get $::hold_cells $largest fast]}]
    set need_slow [expr {$need_slow - 0.95 * [dict get $::hold_cells $largest slow]}]
  }
}

proc chain_delay {chain corner} {
  set delay 0.0
  foreach cell $chain {
    set delay [expr {$delay + [dict get $::hold_cells $cell $corner]}]
  }
  return $delay
}

# Every failing load of a net gets the same chain, sized for the worst of
# them. Loads whose setup slack could not take the chain's late delay at SS
# with the setup margin are left out and counted. The split nets lose their
# parasitics until they are routed again, so the needs are read once, on the
# route's extraction, and there is a single pass. Returns the cells added.
proc fix_hold {margin setup_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set groups {}
  set skipped {}
  dict for {name need} [hold_needs $margin] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend skipped $name
      continue
    }
    set need_fast [expr {[dict exists $need fast] ? [dict get $need fast] : 0.0}]
    set need_slow [expr {[dict exists $need slow] ? [dict get $need slow] : 0.0}]
    set late [expr {1.05 * [chain_delay [hold_chain $need_fast $need_slow] slow]}]
    if {[get_property $pin slack_max] < $late + $setup_margin} {
      lappend skipped $name
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] [list $iterm $need_fast $need_slow]
  }

  set added {}
  set hold_cell_index 0
  dict for {net_name loads} $groups {
    set need_fast 0.0
    set need_slow 0.0
    set x 0
    set y 0
    foreach load $loads {
      lassign $load iterm fast slow
      set need_fast [expr {max($need_fast, $fast)}]
      set need_slow [expr {max($need_slow, $slow)}]
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set net [$block findNet $net_name]
    foreach cell [hold_chain $need_fast $need_slow] {
      # the first pass's cells keep their names: dbInst_create returns NULL on a name in use
      while {[$block findInst [set name holdfix_[incr hold_cell_index]]] ne "NULL"} {}
      set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
      dict set added $name $cell
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      set net $output
    }
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
  }

  set counts {}
  dict for {name cell} $added {
    dict incr counts $cell
  }
  puts [format "hold: %d nets, %d cells added (%s), %d endpoints left out" \
    [dict size $groups] [dict size $added] $counts [llength $skipped]]
  foreach name [lrange $skipped 0 19] {
    puts "hold: left out $name"
  }
  return [dict size $added]
}


# Vt swaps that keep the route
# The kit's SLVT, LVT and RVT flavours of a cell differ only in their
# threshold layers, so a swap between them leaves every pin where it was and
# the route as it is. A cell on a path under the hold margin goes to the next
# slower flavour (SLVT to LVT, LVT to RVT), one cell at a time from the
# endpoint back, while the setup slack at its output on the path stays above
# setup_margin and its output slew within bounds; a swap that breaks either
# is undone. Returns the number of cells swapped.
# the next flavour of a kit cell in the given order, or NULL
proc next_flavour {master order} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base vt]} {
    return NULL
  }
  set next [dict get $order $vt]
  if {$next eq ""} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}$next]
}

proc slower_flavour {master} {
  return [next_flavour $master {SL L L R R {}}]
}

proc faster_flavour {master} {
  return [next_flavour $master {R L L SL SL {}}]
}

# worst slew at a pin over both edges and every corner (ps)
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Setup repair by Vt swaps alone, for the stage that keeps the route: a cell
# on a path under the setup margin at SS goes to the next faster flavour
# (RVT to LVT, LVT to SLVT), from the endpoint back, while the hold slack at
# its output on the path stays above hold_margin. repair_timing's vt_swap
# move was not used: on T21b's route it crashed in the global router's
# dirty-net callback, and with the router's incremental session open to
# avoid that, the session took the wires off every net of a swapped cell.
proc swap_setup {margin hold_margin} {
  return [swap_paths max slow $margin faster_flavour slack_min $hold_margin 0]
}

proc swap_hold {margin setup_margin} {
  # A slower flavour drives its net more weakly: a swap that takes the slew
  # at its output over a fifth under the Liberty limit of 320 ps, which
  # leaves room for the wire to the far loads, is undone too, unless the
  # slew was already over it.
  return [swap_paths min {fast slow} $margin slower_flavour slack_max $setup_margin 256.0]
}

# The paths are read before any swap, since a swap frees the search's path
# ends: for each endpoint under the margin, its pin and the cells of its
# worst path from the endpoint back, each with its output pin on the path.
# A swap is undone where the other check's slack at that output falls under
# guard, or (with a slew limit) its output slew rises over the limit.
proc swap_paths {delay corners margin flavour guard_property guard slew_limit} {
  set endpoints {}
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set end_pin [get_property $path_end endpoint]
      set name [get_full_name $end_pin]
      if {[dict exists $endpoints $name]} {
        continue
      }
      set cells {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set cells [linsert $cells 0 [list [$iterm getInst] $pin]]
      }
      dict set endpoints $name [list $end_pin $cells]
    }
  }
  set slack_property [expr {$delay eq "min" ? "slack_min" : "slack_max"}]
  set swapped 0
  set undone 0
  set visited {}
  dict for {name entry} $endpoints {
    lassign $entry end_pin cells
    foreach cell $cells {
      if {[get_property $end_pin $slack_property] >= $margin} {
        break
      }
      lassign $cell inst out_pin
      if {[dict exists $visited [$inst getName]]} {
        continue
      }
      dict set visited [$inst getName] 1
      set old [$inst getMaster]
      set new [$flavour $old]
      if {$new eq "NULL"} {
        continue
      }
      set slew_before [pin_slew $out_pin]
      $inst swapMaster $new
      set other [get_property $out_pin $guard_property]
      set slew [pin_slew $out_pin]
      if {$other eq "" || $other < $guard || ($slew_limit > 0 && $slew > $slew_limit && $slew > $slew_before)} {
        $inst swapMaster $old
        incr undone
      } else {
        incr swapped
      }
    }
  }
  puts [format "%s swaps: %d endpoints under %.1f ps, %d cells swapped (%s), %d undone" \
    [expr {$delay eq "min" ? "hold" : "setup"}] [dict size $endpoints] $margin $swapped $flavour $undone]
  return $swapped
}

# Tile clock balance by flavour
# The balance on the global route reads the clock nets with the platform's
# M5 resistance, which overstates the routed trees: once routed and
# extracted, T22b's tiles launched 8 to 44 ps before the registers' mean at
# SS, and their seed outputs missed hold into the feet by up to 23.6 ps. The
# buffers that clock one tile alone go to the next slower flavour, from the
# tile back, while the tile is more than the tolerance before the mean at
# SS. A swap is undone where the hold slack into the tile's inputs at either
# corner falls under the margin and below what it was.
proc tile_input_hold {tile} {
  set pins {}
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  set worst 1e9
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1] {
      set worst [expr {min($worst, 1e12 * [get_property $path_end slack])}]
    }
  }
  return $worst
}

proc swap_clock_balance {tolerance hold_margin} {
  set block [ord::get_db_block]
  set insertion [tile_insertion $::env(TILE_LIB_SLOW)]
  set mean [mean_clock_arrival clk slow]
  set swapped 0
  set lines {}
  foreach tile [tile_cells] {
    set name [get_full_name $tile]
    set pin [get_pins $name/clk]

    # buffers that clock this tile alone, from the tile back
    set chain {}
    set net [[[$block findInst $name] findITerm clk] getNet]
    while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 2} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }

    set offset [expr {[lindex [pin_arrivals [list $pin] clk slow] 0] + $insertion - $mean}]
    set before $offset
    set count 0
    foreach inst $chain {
      if {$offset >= -$tolerance} {
        break
      }
      set master [$inst getMaster]
      set slower [slower_flavour $master]
      if {$slower eq "NULL"} {
        continue
      }
      set hold [tile_input_hold $tile]
      $inst swapMaster $slower
      if {[tile_input_hold $tile] < min($hold, $hold_margin)} {
        $inst swapMaster $master
        break
      }
      set offset [expr {[lindex [pin_arrivals [list $pin] clk slow] 0] + $insertion - $mean}]
      incr count
    }
    incr swapped $count
    lappend lines [format "clock balance by flavour: %s %.1f to %.1f ps at SS, %d of %d buffers swapped" \
      $name $before $offset $count [llength $chain]]
  }
  puts [join $lines \n]
  return $swapped
}
