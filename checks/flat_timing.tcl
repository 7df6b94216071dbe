source flow/common/kit.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_DIR)
file mkdir $out
set label "flat timing $corner $mode"

proc fail {text} {
  puts "error: $text"
  puts "$::label: FAIL"
  exit 1
}

# libraries of one corner
foreach lib [kit_liberty [dict get $kit_corners $corner] $::env(VT_LIST)] {
  read_liberty $lib
}

# both levels, the tile as a module of the top
foreach name {FLAT_TILE_NETLIST FLAT_TOP_NETLIST} {
  if {![file exists $::env($name)]} {
    fail "no netlist $::env($name)"
  }
  read_verilog $::env($name)
}
link_design dts_top
set tiles [get_cells u_tile_*]
if {[llength $tiles] != 12} {
  fail "[llength $tiles] tile instances, expected 12"
}
if {[get_property [lindex $tiles 0] is_hierarchical] != 1} {
  fail "the tile is linked as a cell, not as a module"
}

# parasitics
# The same tile parasitics are read into every tile instance under its own path.
set tile_spef $::env(FLAT_TILE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
foreach spef [list $tile_spef $top_spef] {
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
}
foreach tile $tiles {
  read_spef -path [get_name $tile] $tile_spef
}
read_spef $top_spef
set annotation_report $out/${corner}_${mode}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report

# A net that crosses a tile boundary is split between the two files, so its
# driver counts as partly annotated. A net without loads has no parasitics
# in either file (extraction leaves out nets of one pin), and its driver,
# whose output nothing reads, counts as unannotated; so does an input port
# of the top that nothing reads. Any other unannotated
# driver means that a parasitics file did not match its netlist.
set handle [open $annotation_report]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
  fail "no driver counts in $annotation_report"
}
set names [regexp -all -inline {\S+} $listed]
if {[llength $names] != $unannotated} {
  fail "$unannotated unannotated drivers counted, [llength $names] listed in $annotation_report"
}
set unloaded 0
set loaded {}
foreach name $names {
  # a driver is a cell output pin or an input port of the top
  set pin [get_pins -quiet $name]
  set port 0
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
    set port 1
  }
  if {[llength $pin] != 1} {
    fail "unannotated driver $name not found"
  }
  # the net of a top port carries the port's name
  set net [expr {$port ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  set loads 0
  if {[llength $net] == 1} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] ne "output"} {
        incr loads
      }
    }
    foreach other [get_ports -quiet -of_objects $net] {
      if {[get_property $other direction] ne "input"} {
        incr loads
      }
    }
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] drivers of nets with loads have no parasitics, among them [lrange $loaded 0 4]"
}

# constraints
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set sdc constraints/dts_top_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
source $sdc
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so
# with scan_en held high every gated register would go untimed. scan_en is
# left free instead, which also times the functional paths at the shift period.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $out/${corner}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $out/${corner}_${mode}_hold.rpt
report_tns > $out/${corner}_${mode}_tns.rpt

# Endpoints inside every tile must be timed, or the run says nothing about the hierarchy.
foreach tile $tiles {
  set inside 0
  foreach flop [get_cells -filter "ref_name =~ SDFH*" [get_name $tile]/*] {
    if {[llength [find_timing_paths -path_delay max -to [get_pins [get_full_name $flop]/D]]] > 0} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    fail "no timed path ends at a flop inside [get_name $tile]"
  }
}

set summary [format "setup %.1f ps, hold %.1f ps, %d unannotated drivers (%d of nets without loads), %d partly annotated" \
  $setup $hold $unannotated $unloaded $partial]
if {$setup < 0 || $hold < 0} {
  puts "$label: FAIL ($summary, reports in $out)"
  exit 1
}
puts "$label: PASS ($summary)"
