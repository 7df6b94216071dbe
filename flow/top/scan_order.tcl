# Scan reorder after the clock tree, for the top's own chains. The chains were
# stitched by placement (flow/common/scan.tcl); this keeps each chain's flops
# and its ends, and changes only the order within it.

# The cell that drives a flop's clock pin: a leaf buffer, a clock gate or a
# delay buffer of the balance.
proc clock_driver_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return port
}

# What follows a net along a chain: the scan flops whose SI it reaches, and
# whether it reaches the chain's scan_out port, directly or through buffers
# (port buffers, and repair buffers that placement put on long links).
proc chain_successors {net out_port depth} {
  set flops {}
  set end 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      set end 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^BUF} $master] && $depth > 0} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [chain_successors $output $out_port [expr {$depth - 1}]] more more_end
        lappend flops {*}$more
        set end [expr {$end || $more_end}]
      }
    }
  }
  return [list $flops $end]
}

# The flops of one chain from scan_in to scan_out, in shift order. A break
# or a fork stops the flow.
proc chain_flops {chain} {
  set out_port scan_out\[$chain\]
  set net [port_inner_net scan_in\[$chain\]]
  set order {}
  for {set step 0} {$step <= $::env(SCAN_MAX_LENGTH)} {incr step} {
    lassign [chain_successors $net $out_port 20] next end
    if {[llength $next] > 1} {
      error "chain $chain forks after [llength $order] flops"
    }
    if {[llength $next] == 0} {
      if {!$end} {
        error "chain $chain breaks after [llength $order] flops at net [$net getName]"
      }
      return $order
    }
    set flop [lindex $next 0]
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: [$flop getName] has no QN net"
    }
  }
  error "chain $chain is longer than $::env(SCAN_MAX_LENGTH) flops"
}

# Buffers left driving nothing once the links have moved, and their nets.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

proc count_crossings {keys} {
  set count 0
  for {set i 1} {$i < [llength $keys]} {incr i} {
    if {[lindex $keys $i] ne [lindex $keys [expr {$i - 1}]]} {
      incr count
    }
  }
  return $count
}

# Each chain keeps its flops. A synchronizer's first stage stays at the head,
# so that no chain ends on one. The other flops are gathered by their clock
# driver; the groups follow each other in the order of their mean position
# along the placement order, and each group keeps that order inside.
proc scan_order_by_clock_driver {first count} {
  set report [list "chain  flops  groups  crossings before  after"]
  set total_before 0
  set total_after 0
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set order [chain_flops $chain]
    set keys [lmap flop $order {clock_driver_of $flop}]
    set heads {}
    set groups {}
    set index 0
    foreach flop $order key $keys {
      if {[regexp {_sync/stage1} [$flop getName]]} {
        lappend heads $flop
      } else {
        dict lappend groups $key [list $index $flop]
      }
      incr index
    }
    set ranked {}
    dict for {key members} $groups {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
      lappend ranked [list $mean [lmap member $members {lindex $member 1}]]
    }
    set new_order $heads
    foreach group [lsort -real -index 0 $ranked] {
      lappend new_order {*}[lindex $group 1]
    }
    if {[llength $new_order] != [llength $order]} {
      error "chain $chain: reorder lost flops"
    }

    set previous [port_inner_net scan_in\[$chain\]]
    foreach flop $new_order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [$flop findITerm QN]
      set previous [$previous getNet]
    }
    connect_chain_end scan_out\[$chain\] $previous

    set check [chain_flops $chain]
    if {$check ne $new_order} {
      error "chain $chain does not read back in its new order"
    }
    set before [count_crossings $keys]
    set after [count_crossings [lmap flop $new_order {clock_driver_of $flop}]]
    incr total_before $before
    incr total_after $after
    lappend report [format "%-5d  %5d  %6d  %16d  %5d" $chain [llength $order] [dict size $groups] $before $after]
  }
  lappend report [format "total crossings between clock drivers: %d before, %d after" $total_before $total_after]
  lappend report "[remove_dead_buffers] buffers of the old links removed"
  puts [lindex $report end]
  return $report
}
