source flow/top/setup.tcl
source flow/top/band.tcl
source flow/top/clock.tcl

load_top_checkpoint $level_dir/4_place.odb
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

# register tree
# The tile flops are clocked the tile's own insertion delay after its clock
# pin, so the tiles need a tree that reaches them that much earlier than the
# registers. The tree builder's own treatment of that delay put 200 delay
# buffers on the register tree and 960 ps of insertion, and the tree that it
# built for the tile pins alone ended in leaf buffers of six tiles each, with
# 2 ns of slew. The tile clock pins are therefore taken off clk while the
# register tree is built. Dummy loads are left out, because the tree builder
# picks them from a library that has no LEF master here (CTS-0118).
set tile_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend tile_iterms $iterm
  }
}
repair_clock_inverters
clock_tree_synthesis \
  -buf_list [lmap cell $::env(CTS_BUFFERS) {kit_cell $cell}] \
  -root_buf [kit_cell $::env(CTS_ROOT_BUFFER)] \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -no_insertion_delay

set port [$block findBTerm clk]
set clock_net [$port getNet]
set register_roots [lmap iterm [$clock_net getITerms] {$iterm getInst}]
if {[llength $register_roots] != 1} {
  error "clk drives [llength $register_roots] cells after the register tree, not its root alone"
}
set register_root [lindex $register_roots 0]

# tile tree
# The tiles stand in columns and rows with their clock pins on their south
# edges. Their tree leaves the register tree's trunk, the line of repeaters
# from the clock port to the register tree's first fan-out in the middle of
# the band, just ahead of that fan-out, so that the tile flops share the trunk
# with every register and the derates fall only on the branches below it. The
# tile branches are longer than the register tree below that point, so the
# balance delays the register side there, with one chain that every register
# shares. From a buffer beside the fan-out, a line of repeaters at most
# CTS_MAX_WIRE_LENGTH apart runs to the foot of each column under the band's
# top, and each column is climbed with one buffer under each tile pin, in a
# row channel.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc clock_line {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::env(CTS_MAX_WIRE_LENGTH))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set net [clock_buffer ${name}_$step [kit_cell [lindex $::env(CTS_BUFFERS) 0]] $net \
      [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]]
  }
  return $net
}

set columns {}
foreach iterm $tile_iterms {
  set box [$iterm getBBox]
  dict lappend columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [list [ord::dbu_to_microns [$box yMin]] $iterm]
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "the tile clock pins stand in [llength $column_xs] columns, not four"
}
set pin_ys [lsort -real [lmap pin [concat {*}[dict values $columns]] {lindex $pin 0}]]
set foot_y [expr {[lindex $pin_ys 0] - 3.0}]

# first fan-out of the register tree
set fanout $register_root
while {1} {
  set children {}
  foreach load [[[$fanout findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      lappend children [$load getInst]
    }
  }
  if {[llength $children] != 1} {
    break
  }
  set fanout [lindex $children 0]
}
set box [$fanout getBBox]
set tap_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set tap_y [ord::dbu_to_microns [$box yMax]]
set tap_net [clock_buffer clktile_tap [kit_cell [lindex $::env(CTS_BUFFERS) 0]] \
  [[$fanout findITerm A] getNet] $tap_x $tap_y]
puts [format "tile tree taps the register trunk ahead of %s at (%.1f, %.1f)" [$fanout getName] $tap_x $tap_y]

# column lines and climbs
set column 0
foreach x $column_xs {
  set net [clock_line clktile_foot$column $tap_net [list $tap_x $tap_y] [list $x $foot_y]]
  set row 0
  foreach pin [lsort -real -index 0 [dict get $columns $x]] {
    lassign $pin y iterm
    if {$row > 0} {
      set net [clock_buffer clktile_column${column}_row$row [kit_cell [lindex $::env(CTS_BUFFERS) 0]] $net $x [expr {$y - 3.0}]]
    }
    $iterm connect $net
    incr row
  }
  incr column
}
estimate_parasitics -placement
legalize

# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_analysis
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
report_stage 5_1_cts_tree
report_top_clock $level_dir/reports/5_1_cts_tree_clock.rpt

global_connect
write_checkpoint 5_1_cts_tree

