source flow/common/setup.tcl
source flow/common/scan.tcl

read_kit_lefs
read_kit_liberty
read_verilog $level_dir/1_synth.v
link_design $::env(DESIGN)
read_constraints $::env(SDC_FILE)
set_analysis

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# scan flops
set synth_area [cell_area]
scan_swap_flops scan_en
set scan_area [cell_area]

# outline
# The outline is 4:3 with the long side south. Its width is a multiple of
# 0.432 um (8 sites, 9 M5 tracks) and its height an even number of rows, so
# that the top can place it on its row and track grid. The core is inset by
# CORE_MARGIN, which keeps the pins clear of the ends of the M5 straps.
set margin $::env(CORE_MARGIN)
set needed [expr {$scan_area / $::env(UTILIZATION)}]
set row 0.27
set height [expr {2 * $row}]
while 1 {
  set width [expr {ceil($height * 4.0 / 3.0 / 0.432 - 1e-9) * 0.432}]
  if {($width - 2 * $margin) * ($height - 2 * $margin) >= $needed} {
    break
  }
  set height [expr {$height + 2 * $row}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit_platform/openRoad/make_tracks.tcl
set_layers

set outline [join [list \
  [format "synth_area_um2  %.1f" $synth_area] \
  [format "scan_area_um2   %.1f" $scan_area] \
  [format "utilization     %.2f" $::env(UTILIZATION)] \
  [format "core_area_um2   %.1f (needed %.1f)" [expr {($width - 2 * $margin) * ($height - 2 * $margin)}] $needed] \
  [format "outline_um      %.3f x %.3f" $width $height] \
  [format "aspect          %.4f" [expr {$width / $height}]] \
  [format "core_margin_um  %.3f" $margin]] \n]
puts $outline
set fh [open $level_dir/reports/outline.txt w]
puts $fh $outline
close $fh

# tie cells
set tie_lo [get_lib_pins */[kit_cell TIELOx1]/L]
set tie_hi [get_lib_pins */[kit_cell TIEHIx1]/H]
repair_tie_fanout -separation 2 [lindex $tie_lo 0]
repair_tie_fanout -separation 2 [lindex $tie_hi 0]

# taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master [kit_cell TAPCELL] \
  -endcap_master [kit_cell TAPCELL]

# pins
# Every pin is on the south edge, since all tile traffic comes from the top
# logic below. West to east: stub inputs and strobes, configuration writes,
# reset, clock and scan, configuration reads, seed credit, backlog and output.
# Each chain's scan_in and scan_out sit side by side, because a chain leaves and
# returns to the south edge.
set port_names [lmap port [get_ports *] {get_name $port}]

proc bus {name} {
  set pattern [format {^%s(\[[0-9]+\])?$} $name]
  return [lsort -dictionary [lsearch -all -inline -regexp $::port_names $pattern]]
}

set order [concat \
  [bus stub_valid] [bus stub_data] \
  [bus event_open] [bus event_open_bank] [bus event_open_number] \
  [bus event_close] [bus event_close_bank] \
  [bus cfg_write] [bus cfg_addr] [bus cfg_wdata] \
  [bus rst_n] [bus clk] [bus scan_en] \
  {*}[lmap in [bus scan_in] out [bus scan_out] {list $in $out}] \
  [bus cfg_rdata] \
  [bus seed_credit] [bus seed_backlog] [bus seed_valid] [bus seed_data]]

set unplaced $port_names
foreach name $order {
  set unplaced [lsearch -all -inline -not -exact $unplaced $name]
}
if {[llength $unplaced] > 0} {
  error "ports without a pin position: $unplaced"
}

# pins spread evenly along the edge, each on an M5 track
set pitch 0.048
set offset 0.012
set depth $::env(PIN_DEPTH)
set first [expr {int(ceil(($margin - $offset) / $pitch))}]
set last [expr {int(floor(($width - $margin - $offset) / $pitch))}]
set spacing [expr {double($last - $first) / ([llength $order] - 1)}]
set index 0
foreach name $order {
  set track [expr {$first + round($index * $spacing)}]
  place_pin -pin_name $name -layer $::env(PIN_LAYER) \
    -location [list [expr {$offset + $track * $pitch}] [expr {$depth / 2}]] \
    -pin_size [list 0.024 $depth]
  incr index
}
puts [format "%d pins on the south edge, %.1f tracks apart" [llength $order] $spacing]

write_checkpoint 2_floorplan
