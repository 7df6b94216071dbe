source flow/top/setup.tcl
source flow/top/band.tcl

load_top_checkpoint $level_dir/4_1_global_place.odb
estimate_parasitics -placement

# electrical repair
# The column buses run from the band over up to two tiles, so their repeaters
# go into the channels and the band. scan_en is held at 0 in the functional
# constraints, which would leave its 12,000 loads on the port buffer, so the
# case is lifted while repair runs.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# legalization
# Port buffers and repair buffers under the bottom tile row join the group of
# the band region below them (band.tcl). Repair puts buffers on the straight
# line of a long net, which can lie over a tile. The nearest row is then in a
# channel up to half a tile away, so the legalizer may move a cell that far.
legalize
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
report_stage 4_place
report_cell_usage -verbose -file $level_dir/reports/4_place_cells.rpt

# band and channel use
# Rows and cells are split by where they lie against the tile array: the band
# below the bottom row, the channels between rows and columns, and the margins.
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
proc area_class {x y} {
  global xs ys
  if {$y < [lindex $ys 0]} {
    return band
  }
  if {$y >= [lindex $ys end]} {
    return margin
  }
  if {$x < [lindex $xs 0] || $x >= [lindex $xs end]} {
    return margin
  }
  foreach {low high} [lrange $ys 1 end-1] {
    if {$y >= $low && $y < $high} {
      return row_channel
    }
  }
  return column_channel
}
set row_area {band 0.0 row_channel 0.0 column_channel 0.0 margin 0.0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set class [area_class [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set row_area $class [expr {[dict get $row_area $class] + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area {band 0.0 row_channel 0.0 column_channel 0.0 margin 0.0}
set cell_count {band 0 row_channel 0 column_channel 0 margin 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    continue
  }
  set box [$inst getBBox]
  set class [area_class [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set cell_area $class [expr {[dict get $cell_area $class] + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  dict incr cell_count $class
}
set fh [open $level_dir/reports/4_place_areas.rpt w]
puts $fh [format "%-15s %8s %10s %10s %6s" area cells cells_um2 rows_um2 use]
foreach class {band row_channel column_channel margin} {
  puts $fh [format "%-15s %8d %10.1f %10.1f %5.1f%%" $class [dict get $cell_count $class] \
    [dict get $cell_area $class] [dict get $row_area $class] \
    [expr {100.0 * [dict get $cell_area $class] / max(1.0, [dict get $row_area $class])}]]
}
puts $fh [format "column channels %.3f um, row channels %.3f um" \
  [ord::dbu_to_microns [expr {[lindex $xs 2] - [lindex $xs 1]}]] [ord::dbu_to_microns [expr {[lindex $ys 2] - [lindex $ys 1]}]]]
close $fh
puts [exec cat $level_dir/reports/4_place_areas.rpt]

# unconstrained endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set unconstrained [string trim [utl::redirectStringEnd]]
set fh [open $level_dir/reports/4_place_unconstrained.rpt w]
puts $fh $unconstrained
close $fh

# picture
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $level_dir/4_place.png

write_checkpoint 4_place

check_supplies
check_constraints
