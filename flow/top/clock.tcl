proc tile_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  return $cells
}

proc tile_clock_pins {} {
  return [lmap cell [tile_cells] {get_pins [get_full_name $cell]/clk}]
}

# The register tree's input pins on the net from which the tile tree leaves
# it, where a delay of the registers alone goes.
proc register_feeds {} {
  set feeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clktile_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getName]
      }
    }
    if {[string match clktile_* $source]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clktile_* [[$iterm getInst] getName]]} {
        lappend feeds $iterm
      }
    }
  }
  return $feeds
}

# The tile's views carry its own insertion delay as the clock tree path of its
# clock pin, so its flops are clocked that much after the pin.
proc tile_insertion {lib} {
  set fh [open $lib]
  set text [read $fh]
  close $fh
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> delay]} {
    error "$lib has no clock tree path on its clock pin"
  }
  return $delay
}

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

# mean late arrival and count of the top's own registers behind each clock gate
proc clock_gate_arrivals {clock} {
  global gate_of_net
  array unset gate_of_net
  set tiles [lsort -unique [lmap cell [tile_cells] {get_property $cell ref_name}]]
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $tiles} {
      continue
    }
    dict lappend groups [clock_gate_of $pin] [get_property $pin arrival_max_rise]
  }
  return [dict map {gate arrivals} $groups {
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]
  }]
}

# Clock pins of the registers that start or end a path at the given pins or
# ports. Clock gates, whose enables are path ends too, are left out.
proc registers_at {from to} {
  set found {}
  set ends {}
  if {[llength $from] > 0} {
    set ends [get_fanout -from $from -endpoints_only -flat]
  }
  if {[llength $to] > 0} {
    lappend ends {*}[get_fanin -to $to -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# Clock arrival at each pin for one corner in ps, midway between early and late
# as the port budgets take it.
proc pin_arrivals {pins clock corner} {
  set times {}
  foreach pin $pins {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $at $clock $corner]} {
      lappend times [expr {1e12 * [dict get $at $clock $corner]}]
    }
  }
  return $times
}

proc spread_line {label times mean} {
  if {[llength $times] == 0} {
    return [format "%-30s none" $label]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%-30s %6d  %6.1f to %6.1f ps, worst %5.1f ps from the mean" $label [llength $times] \
    $low $high [expr {max($high - $mean, $mean - $low)}]]
}

# Mean insertion of both clocks at each corner, and how far the tile flops and
# the registers at the ports and at the tile pins lie from the mean.
proc report_top_clock {file} {
  set port_registers [registers_at [get_ports {stub_link_* seed_ready_*}] [get_ports {seed_valid_* seed_data_*}]]
  set apb_registers [registers_at [get_ports {apb_p*}] [get_ports {apb_prdata* apb_pready apb_pslverr}]]
  set tile_inputs {}
  set tile_outputs {}
  foreach pin [get_pins -of_objects [tile_cells]] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend tile_inputs $pin
    } else {
      lappend tile_outputs $pin
    }
  }
  set tile_registers [registers_at $tile_outputs $tile_inputs]

  set lines {}
  foreach {corner lib} [list slow $::env(TILE_LIB_SLOW) fast $::env(TILE_LIB_FAST)] {
    set mean [mean_clock_arrival clk $corner]
    set insertion [tile_insertion $lib]
    set tile_times [lmap time [pin_arrivals [tile_clock_pins] clk $corner] {expr {$time + $insertion}}]
    set apb_mean [mean_clock_arrival pclk $corner]
    lappend lines \
      [format "%s corner: clk mean insertion %.1f ps, tile insertion %.1f ps, pclk mean insertion %.1f ps" \
        $corner $mean $insertion $apb_mean] \
      [spread_line "tile flops (pin + insertion)" $tile_times $mean] \
      [spread_line "stub and seed port registers" [pin_arrivals $port_registers clk $corner] $mean] \
      [spread_line "tile-facing registers" [pin_arrivals $tile_registers clk $corner] $mean] \
      [spread_line "apb port registers" [pin_arrivals $apb_registers pclk $corner] $apb_mean] \
      ""
  }
  set fh [open $file w]
  puts $fh [join $lines \n]
  close $fh
  puts [join $lines \n]
  dict for {corner tag} $::kit_corners {
    report_clock_skew -setup -scenes $corner >> $file
    report_clock_skew -hold -scenes $corner >> $file
    report_clock_latency -scenes $corner >> $file
  }
}
