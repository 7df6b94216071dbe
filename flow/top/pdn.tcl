source flow/top/setup.tcl

load_top_checkpoint $level_dir/2_floorplan.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 pitch and offset
# The drop analysis takes the current of each tile supply strap at the strap's
# centre, halfway up the tile, and with the M6 straps 1.7 to 4.6 um away from
# that height the M5 strap and its first V5 made most of the drop there. The M6
# pitch is therefore the nearest that divides the tile row pitch, and a VSS and
# a VDD strap pass either side of the tiles' mid-height in every row.
set mids {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend mids [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set mids [lsort -unique -integer $mids]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_pitch [expr {[lindex $mids 1] - [lindex $mids 0]}]
for {set row 1} {$row < [llength $mids]} {incr row} {
  if {[lindex $mids $row] - [lindex $mids [expr {$row - 1}]] != $row_pitch} {
    error "the tile rows do not stand at one pitch"
  }
}
set m6_pitch [expr {round($row_pitch / round($row_pitch / ($::env(TOP_M6_PITCH) * $dbu)))}]
set m6_pair [expr {round(($::env(TOP_M6_WIDTH) + 0.096) * $dbu)}]
set core_y [[$block getCoreArea] yMin]
set m6_offset [expr {([lindex $mids 0] - $m6_pair / 2 - $core_y) % $m6_pitch}]
puts [format "M6 straps at %.3f um, offset %.3f um, tile rows at %.3f um" \
  [expr {double($m6_pitch) / $dbu}] [expr {double($m6_offset) / $dbu}] [expr {double($row_pitch) / $dbu}]]

# top grid
# The cells in the band and the channels take their rails up through M5 straps.
# M6 and M7 straps run over the whole die and reach the tiles' M5 straps from above,
# and the M8 and M9 mesh carries the supply from the M9 pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_PITCH) -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $::env(TOP_M6_WIDTH) -spacing 0.096 \
  -pitch [expr {double($m6_pitch) / $dbu}] -offset [expr {double($m6_offset) / $dbu}]
add_pdn_stripe -grid top -layer M7 -width $::env(TOP_M7_WIDTH) -spacing 0.096 -pitch $::env(TOP_M7_PITCH) -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_M8_WIDTH) -spacing 0.4 -pitch $::env(TOP_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_M9_WIDTH) -spacing 0.4 -pitch $::env(TOP_MESH_PITCH) -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, under the 45 nm spacing of the rules, and its
# V8 arrays fail the GDS check, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tile grid
set tile_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_masters [[$inst getMaster] getName]
  }
}
# The top grid stops at the tile grid's halo, and a rail on that edge got V2
# vias only in the channels, every 145 um: in T21c the cells of the band's top
# row read 41.6 mV of static drop on VSS at SS, and the rows under the other
# tile rows 16.4 and 14.0 mV, for 14 mV. The grid's halo is therefore one row
# narrower than the placement halo, so that the last rail that cells use lies
# inside the top grid.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid_halo [expr {$::env(TOP_HALO) - double($row_height) / $dbu}]
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [lsort -unique $tile_masters] \
  -halo [lrepeat 4 $grid_halo]
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# vias on the rails of the placeable rows
set tile_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_spans [list [expr {[$box yMin] - round($::env(TOP_HALO) * $dbu)}] \
      [expr {[$box yMax] + round($::env(TOP_HALO) * $dbu)}]]
  }
}
foreach net {VDD VSS} {
  set rails {}
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        if {[string match VIA23* [[$box getBlockVia] getName]]} {
          dict incr vias $y
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        dict incr rails $y [$box getDX]
      }
    }
  }
  dict for {y length} $rails {
    set placeable 1
    foreach span $tile_spans {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set placeable 0
      }
    }
    set count [expr {[dict exists $vias $y] ? [dict get $vias $y] : 0}]
    set needed [expr {int($length / ($::env(TOP_M5_PITCH) * $dbu) / 2)}]
    if {$placeable && $count < $needed} {
      error [format "%s rail at %.3f um has %d V2 vias over %.1f um" $net \
        [expr {double($y) / $dbu}] $count [expr {double($length) / $dbu}]]
    }
  }
}

# M6 straps by each tile row's mid-height
set m6_ys {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
        dict lappend m6_ys $net [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
foreach mid $mids {
  foreach net {VDD VSS} {
    set nearest [tcl::mathfunc::min {*}[lmap y [dict get $m6_ys $net] {expr {abs($y - $mid)}}]]
    if {$nearest > $m6_pair} {
      error [format "no %s strap on M6 within %.3f um of the tile mid-height %.3f um" \
        $net [expr {double($m6_pair) / $dbu}] [expr {double($mid) / $dbu}]]
    }
  }
}

# strap share of the signal tracks
# A track counts as taken over the length of a strap when a minimum-width wire on it
# would come closer to the strap than the wide-wire spacing.
set die [$block getDieArea]
set report [open $level_dir/reports/pdn_tracks.txt w]
foreach {layer_name spacing} {M6 0.072 M7 0.072} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
    set span [$die dx]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set span [$die dy]
  }
  set reach [expr {round($spacing * $dbu) + [$layer getWidth] / 2}]
  set covered {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$horizontal} {
          set low [$box yMin]
          set high [$box yMax]
          set length [$box getDX]
        } else {
          set low [$box xMin]
          set high [$box xMax]
          set length [$box getDY]
        }
        set first [expr {int(ceil(double($low - $reach - $origin) / $step))}]
        set last [expr {int(floor(double($high + $reach - $origin) / $step))}]
        for {set track $first} {$track <= $last} {incr track} {
          dict incr covered $track $length
        }
      }
    }
  }
  set taken 0.0
  dict for {track length} $covered {
    set taken [expr {$taken + min($length, $span)}]
  }
  set share [expr {100.0 * $taken / ($count * double($span))}]
  puts $report [format "%s straps take %.1f%% of the tracks (%d tracks, %.3f um pitch)" \
    $layer_name $share $count [expr {$step / double($dbu)}]]
}
close $report
puts [exec cat $level_dir/reports/pdn_tracks.txt]

check_supplies

write_checkpoint 3_pdn
