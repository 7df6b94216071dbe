# scan_replace fails on this kit, and SDFH has two more pins than DFFHQN, so
# swapMaster refuses it too. Each flop is rebuilt under its own name instead.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr count
  }

  set plain [llength [lsearch -all -regexp [get_flop_masters] {^DFF}]]
  if {$plain > 0} {
    error "$plain flops have no scan twin"
  }
  puts "Replaced $count flops by scan flops."
  return $count
}

proc get_flop_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      lappend masters $master
    }
  }
  return $masters
}

# The net on the inside of a port, past the buffer that buffer_ports put there.
proc port_inner_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc qn_net {flop} {
  set pin [$flop findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_qn]
    $pin connect $net
  }
  return [$pin getNet]
}

# Drive scan_out[n] from the chain's last flop. A constant or a buffer that the
# RTL left on the port is cut off, and a tie cell left without loads is removed.
proc connect_chain_end {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne {} && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set old_net $port_net
    $bterm disconnect
    $bterm connect $net
  }
  remove_dead_tie $old_net
}

proc remove_dead_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Chains follow placement. A domain's flops are cut into vertical strips of
# equal count, one strip a chain, and each chain runs north up the western half
# of its strip and back south down the eastern half, so both ends meet the
# south edge where the scan pins are.
proc scan_stitch {chains max_length} {
  set block [ord::get_db_block]

  set domains {}
  set total 0
  foreach clock [all_clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    if {[llength $flops] > 0} {
      lappend domains [get_name $clock] $flops
      incr total [llength $flops]
    }
  }
  set scan_count [llength [lsearch -all -regexp [get_flop_masters] {^SDF}]]
  if {$total != $scan_count} {
    error "[expr {$scan_count - $total}] scan flops belong to no clock domain"
  }

  set report {}
  set next 0
  set domain_index 0
  set domain_count [expr {[llength $domains] / 2}]
  foreach {clock flops} $domains {
    incr domain_index
    if {$domain_index < $domain_count} {
      # leave at least one chain for each domain still to come
      set spare [expr {[llength $chains] - $next - ($domain_count - $domain_index)}]
      set count [expr {min(max(1, round(double([llength $flops]) / $total * [llength $chains])), $spare)}]
    } else {
      set count [expr {[llength $chains] - $next}]
    }
    if {$count < 1} {
      error "no scan chain is left for clock $clock"
    }
    set domain_chains [lrange $chains $next [expr {$next + $count - 1}]]
    incr next $count

    set by_x [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1]}]]
    set per_chain [expr {int(ceil(double([llength $by_x]) / $count))}]
    if {$per_chain > $max_length} {
      error "clock $clock needs chains of $per_chain flops, over $max_length"
    }
    foreach chain $domain_chains {
      set strip [lrange $by_x 0 [expr {$per_chain - 1}]]
      set by_x [lrange $by_x $per_chain end]
      set half [expr {[llength $strip] / 2}]
      set north [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
      set south [lsort -real -decreasing -index 2 [lrange $strip $half end]]
      set order [lmap entry [concat $north $south] {lindex $entry 0}]

      # a synchronizer's first stage goes to the head of its chain, so that no
      # chain ends on one and shifts an unsynchronized value out
      set first_stages {}
      set others {}
      foreach flop $order {
        if {[regexp {_sync/stage1} [$flop getName]]} {
          lappend first_stages $flop
        } else {
          lappend others $flop
        }
      }
      set order [concat $first_stages $others]

      set previous [port_inner_net scan_in\[$chain\]]
      foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [qn_net $flop]
      }
      connect_chain_end scan_out\[$chain\] $previous
      lappend report [format "%-4d %-8s %5d %s %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }
  return $report
}
