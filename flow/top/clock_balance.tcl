# Clock balance on the parasitics of a route. The tree stage balances the
# register tree against the tiles on placement estimates, and in T12 routing
# then left the tile flops 53 to 118 ps after the registers' mean at SS, while
# in T14 the first global route put the registers about 100 ps after them.
# balance_clock measures the offset of each tile, delays the register tree
# where the tile tree leaves it until the latest tile is within the
# tolerance, and puts buffers ahead of the clock pin of every tile that is
# then early. The counts come from the delay of one buffer of each kind, since
# the new nets have no parasitics until they are routed. The repair stage
# runs it on its global route and the ECO on the route's extraction.

proc tile_offsets {corner lib} {
  set mean [mean_clock_arrival clk $corner]
  set insertion [tile_insertion $lib]
  set offsets {}
  foreach pin [tile_clock_pins] {
    set time [lindex [pin_arrivals [list $pin] clk $corner] 0]
    dict set offsets [get_full_name $pin] [expr {$time + $insertion - $mean}]
  }
  return $offsets
}

proc offset_line {label offsets} {
  set values [dict values $offsets]
  return [format "%s: tile flops %.1f to %.1f ps from the registers' mean" $label \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Chains count buffers ahead of one load pin at (x, y) in dbu, the last of
# them a last_cell and the others delay buffers, and returns the new cells.
proc chain_ahead {load count x y last_cell} {
  set block [ord::get_db_block]
  set net [$load getNet]
  set cells {}
  for {set i 0} {$i < $count} {incr i} {
    set cell [expr {$i == $count - 1 ? $last_cell : $::env(CTS_DELAY_BUFFER)}]
    set name [new_clock_cell_name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell $cell]] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    $load disconnect
    $load connect $output
    [$inst findITerm Y] connect $output
    set net $output
    lappend cells $inst
  }
  return $cells
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_count {lag step} {
  if {$lag <= $::env(BALANCE_TOLERANCE)} {
    return 0
  }
  return [expr {max(1, int(round($lag / $step)))}]
}

# A name for a new clock cell that no cell has yet: the repair stage and the
# ECO both add cells, and dbInst_create returns NULL on a name in use.
set eco_clock_cells 0
proc new_clock_cell_name {} {
  global eco_clock_cells
  set block [ord::get_db_block]
  while {[$block findInst clkeco_[incr eco_clock_cells]] ne "NULL"} {}
  return clkeco_$eco_clock_cells
}

proc balance_clock {label} {
  global split_sources clock_lines
  set block [ord::get_db_block]

  # leaf nets over the clock slew limit
  # Where a leaf buffer clocks registers strung along an edge (the seed skid
  # registers by their output pins), its net spans about 60 by 33 um and the
  # wire alone brings the slew at the far registers to 85 ps at TT, where the
  # limit is 60; the slew at SS is within 3 ps of it. Such a net is split in two
  # by a copy of its buffer, driven from the same net and placed among the half
  # of the loads farther along the net's longer side. With half the wire each,
  # the registers of such a net were clocked up to 29 ps earlier at SS on
  # placement estimates, so both buffers get a delay buffer ahead of them.
  set split_nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && max($slew, [get_property $pin slew_max_fall]) > $::env(BALANCE_SLEW)} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set split_nets [$net getName] $net
    }
  }
  set split_sources {}
  dict for {name net} $split_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lassign [iterm_centre $iterm] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 4} {
      puts "clock net $name over the slew limit has no buffer to copy"
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    lassign [iterm_centre [$driver findITerm A]] driver_x driver_y
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
    set far [expr {abs([lindex $low 0 $axis] - $driver_at) > abs([lindex $high end $axis] - $driver_at) ? $low : $high}]
    set copy_name [new_clock_cell_name]
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create $block ${copy_name}_net]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    foreach load $far {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    lappend split_sources $net
    foreach leaf [list $driver $copy] {
      set input [$leaf findITerm A]
      lassign [iterm_centre $input] x y
      chain_ahead $input $::env(BALANCE_SPLIT_DELAY) $x $y $::env(CTS_DELAY_BUFFER)
    }
    puts [format "clock net %s: %d of %d loads moved to %s" $name [llength $far] [llength $loads] $copy_name]
  }
  set offsets [tile_offsets slow $::env(TILE_LIB_SLOW)]
  set clock_lines [list [offset_line "$label, slow" $offsets] \
    [offset_line "$label, fast" [tile_offsets fast $::env(TILE_LIB_FAST)]]]

  # The tile tree leaves the register trunk, so the registers alone are
  # delayed below that point, where the tree stage's chain may begin.
  set register_inputs [register_feeds]
  if {[llength $register_inputs] != 1} {
    error "the tile tree leaves the register tree at [llength $register_inputs] pins, not one"
  }
  set register_input [lindex $register_inputs 0]

  # register tree delay
  set latest [tcl::mathfunc::max {*}[dict values $offsets]]
  set root_count [buffer_count $latest $::env(BALANCE_ROOT_STEP)]
  set shift [expr {$root_count * $::env(BALANCE_ROOT_STEP)}]
  if {$root_count > 0} {
    set box [[$register_input getInst] getBBox]
    chain_ahead $register_input $root_count [$box xMin] [$box yMin] $::env(CTS_DELAY_BUFFER)
  }

  # tiles left early once the registers move
  set delayed 0
  dict for {name offset} $offsets {
    set count [buffer_count [expr {$shift - $offset}] $::env(BALANCE_TILE_STEP)]
    if {$count > 0} {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set box [$iterm getBBox]
      set y [expr {[[[$iterm getInst] getBBox] yMin] - [ord::microns_to_dbu 2.0]}]
      chain_ahead $iterm $count [$box xMin] $y [lindex $::env(CTS_BUFFERS) 0]
      incr delayed
    }
  }
  lappend clock_lines [format "%d leaf nets split, %d buffers ahead of the register tree (%.0f ps), %d tiles delayed" \
    [llength $split_sources] $root_count $shift $delayed]
  puts [join $clock_lines \n]
  return [expr {[llength $split_sources] + $root_count + $delayed}]
}

# Legalizes the cells that are not in masters (a dict of instance names and
# their masters) or have another master now, with every other cell locked,
# and destroys the wires of every net on their pins and of the given nets.
# Returns the number of nets left unrouted.
proc unroute_changed {masters nets} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  puts "[dict size $changed] cells added or resized"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set unrouted {}
  foreach net $nets {
    dict set unrouted [$net getName] $net
  }
  # The nets of the cells that a new or resized cell abuts in its row are
  # routed again too. The router can still stop with DRT-1231 (no access
  # point) on a pin of an untouched flop whose wire was kept. The stage then
  # starts again with that pin's net unrouted as well (route_common.tcl).
  set gap [ord::microns_to_dbu 0.2]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set touched $changed
  dict for {name inst} $changed {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$x1 >= [$box xMin] - $gap && $x0 <= [$box xMax] + $gap} {
        dict set touched [$other getName] $other
      }
    }
  }
  puts "[expr {[dict size $touched] - [dict size $changed]}] abutting cells"
  dict for {name inst} $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set unrouted [$net getName] $net
      }
    }
  }
  dict for {name net} $unrouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $unrouted]
}

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
