# A cell whose every neighbour lies under the bottom tile row serves the band
# alone. In T24b's tree stage 416 such cells stood above the band, 203 of them
# placement repair buffers, in the channels between the tile columns and
# beside the die edge, and their nets ran round the first tile row.
proc band_bound {inst tile_bottom} {
  set neighbours 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[[$other_inst getMaster] isBlock] || [[$other_inst getBBox] yMax] > $tile_bottom} {
        return 0
      }
      incr neighbours
    }
    if {[$net getBTermCount] > 0} {
      return 0
    }
  }
  return [expr {$neighbours > 0}]
}

# The legalizer keeps cells that belong to no group out of the band regions, so
# every new cell under the bottom tile row (clock, delay, repair and hold
# buffers) joins the group of the region below it before each legalization.
proc join_band_groups {} {
  set block [ord::get_db_block]
  set region_boxes {}
  set die [$block getDieArea]
  lassign [list [$die xMax] [$die yMax] 0 0] band_left band_bottom band_right band_top
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend region_boxes $box [lindex [$region getGroups] 0]
      set band_left [expr {min($band_left, [$box xMin])}]
      set band_bottom [expr {min($band_bottom, [$box yMin])}]
      set band_right [expr {max($band_right, [$box xMax])}]
      set band_top [expr {max($band_top, [$box yMax])}]
    }
  }
  set tile_bottom [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}]
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$y >= $tile_bottom && ![band_bound $inst $tile_bottom]} {
      continue
    }
    # Buffers on a port's net are made at its pin, below the core and so in
    # no region, and the legalizer put them in the nearest free rows outside
    # the regions, in the channels between the tile columns. In T24's tree
    # stage a hold buffer of stub_link_1[0] went 117.8 um from beside the
    # link's pins, and after repair that link's input nets ran 480 to 920 um
    # for 1 to 13 um between their ends.
    set x [expr {min(max($x, $band_left), $band_right - 1)}]
    set y [expr {min(max($y, $band_bottom), $band_top - 1)}]
    foreach {box group} $region_boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "band groups: $joined cells joined"
  return $joined
}

# A group cell that the legalizer cannot place from where it stands makes it
# drop the whole group and pack it against the region's edges, which filled
# 10 um of a column foot's edge to 94% and left its middle empty. Repair and
# clock buffers that straddle a region's edge are therefore moved inside it
# first.
proc clamp_band_groups {} {
  set moved 0
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[$inst isFixed]} {
          continue
        }
        set bbox [$inst getBBox]
        lassign [$inst getLocation] x y
        set new_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$bbox getDX])}]
        set new_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$bbox getDY])}]
        if {$new_x != $x || $new_y != $y} {
          $inst setLocation $new_x $new_y
          incr moved
        }
      }
    }
  }
  puts "band groups: $moved cells moved inside their region"
  return $moved
}

proc legalize {} {
  join_band_groups
  clamp_band_groups
  detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
}
