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
# Both levels come in one file, in which every net that crosses a tile
# boundary is one network from its driver to its loads (flat_spef.py).
set spef $::env(FLAT_SPEF)
if {![file exists $spef]} {
  fail "no parasitics $spef"
}
# A name that the netlist lacks costs OpenSTA no more than a warning, so the
# reader's messages are caught and any warning fails the run.
sta::redirect_string_begin
set read_error [catch {read_spef $spef} read_result]
set spef_messages [sta::redirect_string_end]
if {$read_error || $read_result != 1} {
  fail "cannot read $spef ($read_result)"
}
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_messages]
if {[llength $spef_warnings] > 0} {
  foreach warning [lrange $spef_warnings 0 4] {
    puts $warning
  }
  fail "[llength $spef_warnings] warnings in reading $spef"
}
set annotation_report $out/${corner}_${mode}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report

# A net without loads has no parasitics (extraction leaves out nets of one
# pin), and its driver, whose output nothing reads, counts as unannotated. So
# does an input port of the top that nothing reads. Any other unannotated or
# partly annotated driver means that the parasitics do not match the netlist.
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
set drivers [expr {[llength [get_pins -hierarchical -quiet -filter "direction == output && is_hierarchical == 0" *]] \
  + [llength [all_inputs]]}]
set full [expr {$drivers - $unannotated - $partial}]

# A net that crosses a tile boundary has its loads on the other side, so they
# are counted over the whole hierarchy.
proc load_count {net} {
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port]} {
      if {$direction ne "input"} {
        incr loads
      }
    } elseif {![get_property $pin is_hierarchical] && $direction ne "output"} {
      incr loads
    }
  }
  $pins finish
  return $loads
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
  set loads [expr {[llength $net] == 1 ? [load_count $net] : 0}]
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] drivers of nets with loads have no parasitics, among them [lrange $loaded 0 4]"
}
if {$full < 0} {
  fail "$drivers drivers found, fewer than the $unannotated unannotated and $partial partly annotated"
}

# Timing goes on with partly annotated drivers, so that their paths can be read.
set errors {}
if {$partial > 0} {
  set partly_listed [string range $annotation [string first "partially unannotated" $annotation] end]
  set partly [regexp -all -inline -line {^ \S+$} $partly_listed]
  lappend errors "$partial drivers are partly annotated, among them [join [lmap name [lrange $partly 0 4] {string trim $name}] {, }]"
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

set summary [format "setup %.1f ps, hold %.1f ps, %d drivers, %d fully annotated, %d partly annotated, %d unannotated (%d of nets without loads)" \
  $setup $hold $drivers $full $partial $unannotated $unloaded]
foreach error $errors {
  puts "error: $error"
}
if {$setup < 0 || $hold < 0 || [llength $errors] > 0} {
  puts "$label: FAIL ($summary, reports in $out)"
  exit 1
}
puts "$label: PASS ($summary)"
