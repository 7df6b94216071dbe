# The edit stage's changes as a patch. The ECO's edits (6_eco_2_edit) are
# made on the routed top, whose wires the edit stage then destroys, so that
# the route stage (6_eco_2) routes the whole top again from the guides. The
# first route serves only the extraction on which the edits are chosen. A
# patch written from a finished edit stage (make top-eco-patch) lists every
# change that the swap and edit stages made against the kept guides
# (6_1_global_route): flavour swaps, new cells and nets, moved pins, and the
# placement of new and resized cells, with the source type that marks a
# cell as the repair's (TIMING). Applied to the same kept guides, it
# gives a database with the same cells, places and connections as the edit
# stage's, and the route stage can start without the first route.
#
# The dump of a database: one sorted line per instance, net, instance pin
# and port. A patch holds the SHA-256 of the dump that it applies to and of
# the dump that it must give, and the patch stage stops where either
# differs.

proc dump_design {file} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    set group_name [expr {$group eq "NULL" ? "-" : [$group getName]}]
    set origin [$inst getOrigin]
    lappend lines [join [list inst [$inst getName] [[$inst getMaster] getName] \
      [lindex $origin 0] [lindex $origin 1] [$inst getOrient] [$inst getPlacementStatus] \
      $group_name [$inst isDoNotTouch] [$inst getSourceType]] \t]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend lines [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
      }
    }
  }
  foreach net [$block getNets] {
    lappend lines [join [list net [$net getName] [$net getSigType] [$net isSpecial]] \t]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    lappend lines [join [list port [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
  }
  set fh [open $file w]
  puts -nonewline $fh [join [lsort $lines] \n]
  puts $fh ""
  close $fh
  return [lindex [exec sha256sum $file] 0]
}

proc patch_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "patch: no master $name"
  }
  return $master
}

proc patch_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc patch_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc patch_iterm {block inst_name pin} {
  set iterm [[patch_inst $block $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: no pin $pin on $inst_name"
  }
  return $iterm
}

# Reads the patch, checks the database against its 'before' digest, applies
# it in the order nets, cells, swaps, pins, places, groups, dont_touch
# flags, source types and removed nets, and checks the
# result against its 'after' digest. Returns a dict of counts.
proc apply_patch {patch dump_dir} {
  set block [ord::get_db_block]
  set fh [open $patch]
  set records {}
  set digests {}
  foreach line [split [read $fh] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {$kind in {before after}} {
      dict set digests $kind [lindex $fields 1]
    } elseif {$kind in {net inst swap connect disconnect place group dont_touch source delnet}} {
      dict lappend records $kind [lrange $fields 1 end]
    } else {
      error "patch: unknown record '$kind' in $patch"
    }
  }
  close $fh
  foreach kind {before after} {
    if {![dict exists $digests $kind]} {
      error "patch: $patch has no '$kind' digest"
    }
  }
  set found [dump_design $dump_dir/patch_before.txt]
  if {$found ne [dict get $digests before]} {
    error "patch: the database's dump ($found) is not the one that $patch applies to ([dict get $digests before])"
  }

  set counts {}
  foreach kind {net inst swap connect disconnect place group dont_touch source delnet} {
    dict set counts $kind [expr {[dict exists $records $kind] ? [llength [dict get $records $kind]] : 0}]
  }
  if {[dict exists $records net]} {
    foreach record [dict get $records net] {
      lassign $record name sigtype
      if {[$block findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType $sigtype
    }
  }
  if {[dict exists $records inst]} {
    foreach record [dict get $records inst] {
      lassign $record name master x y orient status group dont_touch source
      if {[$block findInst $name] ne "NULL"} {
        error "patch: instance $name exists already"
      }
      set inst [odb::dbInst_create $block [patch_master $master] $name]
      $inst setOrient $orient
      $inst setOrigin $x $y
      $inst setPlacementStatus $status
      if {$group ne "-"} {
        set db_group [$block findGroup $group]
        if {$db_group eq "NULL"} {
          error "patch: no group $group"
        }
        $db_group addInst $inst
      }
      $inst setDoNotTouch $dont_touch
      $inst setSourceType $source
    }
  }
  if {[dict exists $records swap]} {
    foreach record [dict get $records swap] {
      lassign $record name master
      if {![[patch_inst $block $name] swapMaster [patch_master $master]]} {
        error "patch: $name could not take $master"
      }
    }
  }
  if {[dict exists $records disconnect]} {
    foreach record [dict get $records disconnect] {
      lassign $record name pin
      [patch_iterm $block $name $pin] disconnect
    }
  }
  if {[dict exists $records connect]} {
    foreach record [dict get $records connect] {
      lassign $record name pin net_name
      set iterm [patch_iterm $block $name $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [patch_net $block $net_name]
    }
  }
  if {[dict exists $records place]} {
    foreach record [dict get $records place] {
      lassign $record name x y orient status
      set inst [patch_inst $block $name]
      if {[$inst getPlacementStatus] in {LOCKED FIRM}} {
        $inst setPlacementStatus PLACED
      }
      $inst setOrient $orient
      $inst setOrigin $x $y
      $inst setPlacementStatus $status
    }
  }
  if {[dict exists $records group]} {
    foreach record [dict get $records group] {
      lassign $record name group
      set inst [patch_inst $block $name]
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      if {$group ne "-"} {
        set db_group [$block findGroup $group]
        if {$db_group eq "NULL"} {
          error "patch: no group $group"
        }
        $db_group addInst $inst
      }
    }
  }
  if {[dict exists $records dont_touch]} {
    foreach record [dict get $records dont_touch] {
      lassign $record name flag
      [patch_inst $block $name] setDoNotTouch $flag
    }
  }
  if {[dict exists $records source]} {
    foreach record [dict get $records source] {
      lassign $record name source
      [patch_inst $block $name] setSourceType $source
    }
  }
  if {[dict exists $records delnet]} {
    foreach record [dict get $records delnet] {
      set net [patch_net $block [lindex $record 0]]
      if {[$net getITermCount] + [$net getBTermCount] > 0} {
        error "patch: net [lindex $record 0] still has pins"
      }
      odb::dbNet_destroy $net
    }
  }

  set found [dump_design $dump_dir/patch_after.txt]
  if {$found ne [dict get $digests after]} {
    error "patch: the patched database's dump ($found) is not the edit stage's ([dict get $digests after]); see $dump_dir/patch_after.txt"
  }
  return $counts
}
