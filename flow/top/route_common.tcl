# Detailed routing of the top, its checks and timing on extracted parasitics,
# for the first route and the post-route ECO.

# Routes, writes the checkpoint $name, a summary of router violations,
# unrouted nets and antennas, and the slack on extracted parasitics; stops on
# any routing violation or unrouted net.
proc route_and_check {name {restartable 0}} {
  set dir $::level_dir/reports
  if {$restartable} {
    write_checkpoint ${name}_unrouted
  }
  utl::teeStringBegin
  set status [catch {detailed_route -output_drc $dir/${name}_drc.rpt -verbose 1} message]
  set router_log [utl::teeStringEnd]
  if {$status} {
    if {$restartable} {
      restart_without_access $name $router_log
    }
    error $message
  }

  write_checkpoint $name

  set fh [open $dir/${name}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $fh]]
  close $fh
  set length unknown
  set vias unknown
  regexp {Total wire length = (\d+) um} [lindex [regexp -all -inline {Total wire length = \d+ um} $router_log] end] -> length
  regexp {Total number of vias = (\d+)} [lindex [regexp -all -inline {Total number of vias = \d+} $router_log] end] -> vias

  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }

  utl::teeStringBegin
  check_antennas -report_file $dir/${name}_antennas.rpt
  set antenna_log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $antenna_log -> antennas]} {
    error "no antenna count in the check_antennas output"
  }

  set summary [join [list \
    "router_violations $violations" \
    "unrouted_nets [llength $unrouted]" \
    "antenna_nets $antennas" \
    "wire_length_um $length" \
    "vias $vias"] \n]
  set fh [open $dir/${name}_summary.rpt w]
  puts $fh $summary
  close $fh
  puts $summary

  # Extraction drops the router's patches from the database, so it runs only
  # after the checkpoint is written.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $::level_dir/$name.spef
  dict for {corner tag} $::kit_corners {
    read_spef -corner $corner $::level_dir/$name.spef
  }
  report_stage $name

  if {$violations > 0 || [llength $unrouted] > 0} {
    error "$violations routing violations and [llength $unrouted] unrouted nets"
  }
  check_constraints
}

# An ECO's router can stop with DRT-1231 on a pin whose net kept its wires
# (a scan enable pin of an untouched flop in T25). The reported nets are
# listed, and the stage exits with status 3 so that flow/top/restart.sh runs
# it again from the unrouted checkpoint with those nets' wires destroyed too.
proc restart_without_access {name router_log} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $router_log]
  if {![llength $pins]} {
    return
  }
  set block [ord::get_db_block]
  set fh [open $::level_dir/${name}_restart_nets.txt a]
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $pin that the router reports"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "route: $pin has no access point, its net [$net getName] loses its wires and the stage starts again"
    puts $fh [$net getName]
  }
  close $fh
  exit 3
}

# wires of the nets that earlier attempts listed
proc unroute_listed {name} {
  set block [ord::get_db_block]
  set fh [open $::level_dir/${name}_restart_nets.txt]
  set names [lsort -unique [split [string trim [read $fh]] \n]]
  close $fh
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: [llength $names] listed nets routed again"
}
