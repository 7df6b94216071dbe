source flow/common/kit.tcl

set corner $::env(SLEW_CORNER)
set_thread_count $::env(SLEW_THREADS)

proc fail {text} {
  puts "error: $text"
  exit 1
}

foreach name {SLEW_ODB SLEW_SPEF SLEW_TILE_LIB SLEW_SDC} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# the top with the tile as its view, one corner
read_db $::env(SLEW_ODB)
foreach lib [kit_liberty [dict get $kit_corners $corner] $::env(VT_LIST)] {
  read_liberty $lib
}
read_liberty $::env(SLEW_TILE_LIB)
source $kit_platform/liberty_suppressions.tcl
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

# parasitics
set spef $::env(SLEW_SPEF)
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
set annotation_report [file rootname $::env(SLEW_CSV)]_annotation.rpt
report_parasitic_annotation > $annotation_report
set handle [open $annotation_report]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
  fail "no driver counts in $annotation_report"
}
set cells [llength [get_cells *]]
puts "note: $unannotated unannotated and $partial partly annotated drivers, $cells cells"
if {$partial > 0 || $unannotated > 0.01 * $cells} {
  fail "the parasitics do not match [file tail $::env(SLEW_ODB)]"
}

# worst slew at each tile input over the instances
# The clock pin is left out, because the views take its slew as a range of
# their own.
set tiles [get_cells -filter "ref_name == dts_tile" *]
if {[llength $tiles] != 12} {
  fail "[llength $tiles] tile instances, expected 12"
}
set worst {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![dict exists $worst $name $edge] || $slew > [lindex [dict get $worst $name $edge] 0]} {
        dict set worst $name $edge [list $slew [get_full_name $pin]]
      }
    }
  }
}
if {![dict size $worst]} {
  fail "no tile input was timed"
}

set handle [open $::env(SLEW_CSV).part w]
puts $handle "port,edge,slew,instance"
set largest {0 {}}
dict for {name edges} $worst {
  foreach edge {rise fall} {
    lassign [dict get $edges $edge] slew pin
    puts $handle "$name,$edge,$slew,[file dirname $pin]"
    if {$slew > [lindex $largest 0]} {
      set largest [list $slew "$pin $edge"]
    }
  }
}
close $handle
file rename -force $::env(SLEW_CSV).part $::env(SLEW_CSV)
puts "note: [dict size $worst] tile inputs, largest slew [lindex $largest 0] ps at [lindex $largest 1]"
