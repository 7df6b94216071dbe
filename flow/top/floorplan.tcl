source flow/top/setup.tcl
source flow/common/scan.tcl

read_kit_lefs
read_lef $::env(TILE_LEF)
read_kit_liberty
read_tile_liberty
read_verilog $level_dir/1_synth.v
link_design dts_top
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

# scan flops
# The swap comes before the band is sized, because SDFH is larger than DFFHQN.
scan_swap_flops scan_en

# tiles
# The sector is the instance index, so column c holds sectors 3c to 3c+2 from south to north.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dts_tile"} {
    continue
  }
  if {![regexp {^u_tile_(\d+)$} [$inst getName] -> sector]} {
    error "tile instance [$inst getName] has no sector index"
  }
  dict set tiles $sector $inst
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
  error "expected tiles u_tile_0 to u_tile_11, found [dict keys $tiles]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# placement grid
# Tile origins sit on a multiple of 0.432 um in x, the common grid of the 0.054 um
# site and the 0.048 um M5 tracks, so the tile pins land on top-level tracks.
set site [[[ord::get_db] findMaster [kit_cell TAPCELL]] getSite]
set row_height [$site getHeight]
set x_grid [microns 0.432]

set channel [microns $::env(TOP_CHANNEL)]
set edge [microns $::env(TOP_EDGE)]
set halo [microns $::env(TOP_HALO)]
set core_margin [snap_up [microns $::env(TOP_CORE_MARGIN)] $row_height]
set column_pitch [snap_down [expr {$tile_width + $channel}] $x_grid]
set row_pitch [snap_down [expr {$tile_height + $channel}] $row_height]
set die_width [snap_up [expr {2 * $edge + 4 * $column_pitch - ($column_pitch - $tile_width)}] $x_grid]

# band blocks
# Each block instantiated in dts_top keeps its instance name as the prefix of its cells.
# The column feet go under their own column, the router, bridge and reset in the
# west half by the stub and APB pins, and the link merges and seed skid buffers in the
# east half by the seed pins. The configuration hub sits in the middle of the strip,
# since it writes to every foot in one cycle: in the west half (T21b) its data to the
# column-3 foot ran about 400 um and missed setup by 93.3 ps at SS. Cells of dts_top
# itself count to the west half.
set band_plan {
  {^g_column\\\[(\d)\\\]\.u_foot$} column
  {^u_router$} west
  {^u_apb$} west
  {^u_hub$} centre
  {^u_reset(\.\w+)?$} west
  {^u_link_merge_\d$} east
  {^u_seed_skid_\d$} east
}
set block_place {}
set block_insts {}
set place_area {west 0.0 east 0.0 centre 0.0 column0 0.0 column1 0.0 column2 0.0 column3 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set slash [string first / $name]
  if {$slash < 0} {
    set place west
  } else {
    set prefix [string range $name 0 [expr {$slash - 1}]]
    if {![dict exists $block_place $prefix]} {
      foreach {pattern where} $band_plan {
        if {[regexp $pattern $prefix -> column]} {
          dict set block_place $prefix [expr {$where eq "column" ? "column$column" : $where}]
          break
        }
      }
      if {![dict exists $block_place $prefix]} {
        error "no band place for block $prefix"
      }
    }
    dict lappend block_insts $prefix $inst
    set place [dict get $block_place $prefix]
  }
  dict set place_area $place [expr {[dict get $place_area $place] + double([$master getWidth]) * [$master getHeight]}]
}

# band height
# Each column foot gets the band under its own column pitch, and the west and east blocks
# share a strip below the feet across their half. The height of both follows from the
# synthesized area at the band utilization, rounded up to whole rows.
set utilization $::env(TOP_BAND_UTILIZATION)
set half_width [expr {$die_width / 2.0}]
set foot_height 0
for {set column 0} {$column < 4} {incr column} {
  if {[dict get $place_area column$column] == 0} {
    error "no column foot found for column $column"
  }
  set height [expr {[dict get $place_area column$column] / ($utilization * $column_pitch)}]
  set foot_height [expr {max($foot_height, $height)}]
}
# The hub's region takes TOP_HUB_WIDTH from the middle of the strip, half of it
# from each half.
set hub_width [snap_up [microns $::env(TOP_HUB_WIDTH)] $x_grid]
set side_width [expr {$half_width - $hub_width / 2.0}]
set strip_height [expr {max([dict get $place_area west] / $side_width, [dict get $place_area east] / $side_width, \
  [dict get $place_area centre] / double($hub_width)) / $utilization}]
set strip_height [snap_up [expr {round($strip_height)}] $row_height]
set foot_height [snap_up [expr {round($foot_height)}] $row_height]
set band_height [expr {$strip_height + $foot_height}]
dict for {place area} $place_area {
  puts [format "band area %-8s %8.1f um2" $place [expr {$area / $dbu / $dbu}]]
}

# die and core
set band_bottom $core_margin
set band_top [expr {$band_bottom + $band_height}]
set tile_bottom [snap_up [expr {$band_top + $halo}] $row_height]
set die_height [snap_up [expr {$tile_bottom + 2 * $row_pitch + $tile_height + $edge}] $row_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list [expr {$core_margin / double($dbu)}] [expr {$core_margin / double($dbu)}] \
    [expr {($die_width - $core_margin) / double($dbu)}] [expr {($die_height - $core_margin) / double($dbu)}]]
source $kit_platform/openRoad/make_tracks.tcl
set_analysis
set_layers

# tile placement
set tile_left [snap_up [expr {($die_width - 4 * $column_pitch + ($column_pitch - $tile_width)) / 2}] $x_grid]
dict for {sector inst} $tiles {
  set column [expr {$sector / 3}]
  set row [expr {$sector % 3}]
  $inst setOrient R0
  $inst setLocation [expr {$tile_left + $column * $column_pitch}] [expr {$tile_bottom + $row * $row_pitch}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x [expr {$halo / double($dbu)}] -halo_width_y [expr {$halo / double($dbu)}]

# band regions
set die_middle [snap_down [expr {$die_width / 2}] $x_grid]
set strip_top [expr {$band_bottom + $strip_height}]
set regions {}
dict for {prefix place} $block_place {
  if {[regexp {^column(\d)$} $place -> column]} {
    set left [expr {$column == 0 ? $core_margin : $tile_left + $column * $column_pitch - ($column_pitch - $tile_width) / 2}]
    set right [expr {$column == 3 ? $die_width - $core_margin : $tile_left + $column * $column_pitch + $tile_width + ($column_pitch - $tile_width) / 2}]
    set box [list $left $strip_top $right $band_top]
  } elseif {$place eq "west"} {
    set box [list $core_margin $band_bottom [expr {$die_middle - $hub_width / 2}] $strip_top]
  } elseif {$place eq "centre"} {
    set box [list [expr {$die_middle - $hub_width / 2}] $band_bottom [expr {$die_middle + $hub_width / 2}] $strip_top]
  } else {
    set box [list [expr {$die_middle + $hub_width / 2}] $band_bottom [expr {$die_width - $core_margin}] $strip_top]
  }
  if {![dict exists $regions $place]} {
    set region [odb::dbRegion_create $block band_$place]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set regions $place [odb::dbGroup_create $region band_$place]
  }
  foreach inst [dict get $block_insts $prefix] {
    [dict get $regions $place] addInst $inst
  }
}

puts [format "die %.3f x %.3f um, band %.3f um (strip %.3f, feet %.3f), channels %.3f x %.3f um" \
  [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] [expr {$band_height / double($dbu)}] \
  [expr {$strip_height / double($dbu)}] [expr {$foot_height / double($dbu)}] \
  [expr {($column_pitch - $tile_width) / double($dbu)}] [expr {($row_pitch - $tile_height) / double($dbu)}]]

# tie cells
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[kit_cell TIELOx1]/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[kit_cell TIEHIx1]/H] 0]

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master [kit_cell TAPCELL] -endcap_master [kit_cell TAPCELL]

# pin order
# Bus bits are taken from the design's own ports in index order, so a port that is
# missing or left out of the lists below stops the run.
set buses {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\\?\[(\d+)\\?\]$} [$bterm getName] -> bus bit]} {
    dict lappend buses $bus [list $bit [$bterm getName]]
  }
}
proc bits {bus} {
  set names {}
  foreach entry [lsort -integer -index 0 [dict get $::buses $bus]] {
    lappend names [lindex $entry 1]
  }
  return $names
}

set south_west {}
foreach link {0 1 2 3} {
  lappend south_west {*}[bits stub_link_$link]
}
set south_east {}
foreach link {0 1} {
  lappend south_east seed_valid_$link seed_ready_$link {*}[bits seed_data_$link]
}
set west [list clk rst_n pclk presetn apb_psel apb_penable apb_pwrite \
  {*}[bits apb_paddr] {*}[bits apb_pwdata] {*}[bits apb_prdata] apb_pready apb_pslverr]
set north [list scan_en]
foreach scan_input [bits scan_in] scan_output [bits scan_out] {
  lappend north $scan_input $scan_output
}

set listed [concat $south_west $south_east $west $north]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pin order"
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "a port is listed twice in the pin order"
}

# pin placement
# Each group is spread at one even pitch, a whole number of tracks, and centred on its span.
proc place_group {names layer side from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$::block findTrackGrid $tech_layer]
  if {$side in {south north}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set tracks [expr {($to - $from) / [llength $names] / $step}]
  if {$tracks < 2} {
    error "[llength $names] pins do not fit on $side between $from and $to"
  }
  set pitch [expr {$tracks * $step}]
  set first [expr {($from + $to - $pitch * ([llength $names] - 1)) / 2}]
  set first [expr {$origin + (($first - $origin) / $step) * $step}]
  set width [expr {[$tech_layer getWidth] / double($::dbu)}]
  set length 0.4
  set position $first
  foreach name $names {
    set along [expr {$position / double($::dbu)}]
    switch $side {
      south {set location [list $along [expr {$length / 2}]]; set size [list $width $length]}
      north {set location [list $along [expr {$::die_height / double($::dbu) - $length / 2}]]; set size [list $width $length]}
      west {set location [list [expr {$length / 2}] $along]; set size [list $length $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr position $pitch
  }
  puts [format "%-5s %3d pins on %s at %.3f um pitch" $side [llength $names] $layer [expr {$pitch / double($::dbu)}]]
}

place_group $south_west M5 south $core_margin $die_middle
place_group $south_east M5 south $die_middle [expr {$die_width - $core_margin}]
place_group $west M4 west $band_bottom $band_top
place_group $north M7 north $core_margin [expr {$die_width - $core_margin}]

write_checkpoint 2_floorplan
