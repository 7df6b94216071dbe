set kit_platform $::env(FLOW_HOME)/platforms/asap7

# liberty groups and their release tags
set kit_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

set kit_corners {slow SS fast FF}

proc vt_tag {vt} {
  return [string map {LVT L RVT R SLVT SL} $vt]
}

# Run-time copies in KIT_DIR are unzipped because ABC can't read gzip.
proc kit_liberty {corner vts {only {}}} {
  global kit_groups
  set files {}
  foreach vt $vts {
    foreach {group tag} $kit_groups {
      if {$only ne {} && $group ne $only} {
        continue
      }
      lappend files $::env(KIT_DIR)/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${tag}.lib
    }
  }
  return $files
}

proc kit_lefs {vts} {
  global kit_platform
  set files [list $kit_platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $kit_platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

proc kit_cell {name} {
  return ${name}_ASAP7_75t_[vt_tag [lindex $::env(VT_LIST) 0]]
}

# DFFHQx4 has no scan twin, so it is never used. Synthesis also leaves out the
# scan flops and clock gates, because the scan swap and the RTL place them.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set kit_synth_dont_use [concat $kit_dont_use {SDF* ICG*}]

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}
