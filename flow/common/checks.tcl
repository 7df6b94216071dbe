proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings from [file tail $sdc]:\n[join $warnings \n]"
  }
}

# Before legalization the cells are off the rails, so only the grid itself is
# checked for connectivity then.
proc check_supplies {{legal 1}} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend missing [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] supply pins are unconnected: [lrange $missing 0 9]"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# An endpoint that is fed only from inputs named in EXCEPTED_INPUTS (ports
# whose paths the SDC cuts or bounds with a written reason) is left untimed on
# purpose, so it is not counted as unconstrained. Anything else fails.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [string trim [utl::redirectStringEnd]]
  if {$text eq ""} {
    return
  }
  set excepted {}
  if {[info exists ::env(EXCEPTED_INPUTS)]} {
    set excepted $::env(EXCEPTED_INPUTS)
  }
  set remaining {}
  set in_endpoints 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoints|missing set_input_delay} $line]} {
      set in_endpoints 1
      continue
    }
    if {$in_endpoints && [regexp {^\s+(\S+)$} $line -> name]} {
      set pins [get_pins -quiet $name]
      if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
        set sources $pins
      } else {
        set sources [get_fanin -to $pins -startpoints_only -flat]
      }
      set allowed [expr {[llength $excepted] > 0 && [llength $sources] > 0}]
      foreach source $sources {
        set source_name [get_full_name $source]
        if {[llength [get_ports -quiet $source_name]] == 0} {
          set allowed 0
        }
        set matched 0
        foreach pattern $excepted {
          if {[string match $pattern $source_name]} {
            set matched 1
          }
        }
        if {!$matched} {
          set allowed 0
        }
      }
      if {!$allowed} {
        lappend remaining $line
      }
      continue
    }
    set in_endpoints 0
    lappend remaining $line
  }
  if {[llength $remaining] > 0} {
    puts [join $remaining \n]
    error "check_setup is not clean"
  }
}

proc utilization {} {
  return [expr {100.0 * [rsz::utilization]}]
}

proc module_of {name} {
  if {[regexp {^(.*)/[^/]*$} $name -> module]} {
    return $module
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> module]} {
    return $module
  }
  return top
}

# One line for each of the worst endpoints: slack, start, end, the number of
# cells on the path and the modules that it passes through.
proc report_worst_paths {file corner count} {
  set lines [list [format "%8s %5s  %s" slack_ps depth "start -> end (modules)"]]
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    set modules {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        incr depth
      }
      set module [module_of [regsub {/[^/]*$} [get_full_name $pin] {}]]
      if {[lindex $modules end] ne $module} {
        lappend modules $module
      }
    }
    lappend lines [format "%8.1f %5d  %s -> %s (%s)" [get_property $path_end slack] [expr {$depth - 1}] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [join $modules ", "]]
  }
  set fh [open $file w]
  puts $fh [join $lines \n]
  close $fh
}

# Writes the slack summary of both corners and the worst paths of each.
proc report_stage {name} {
  set dir $::level_dir/reports
  set lines {}
  lappend lines [format "%-8s %10s %10s %10s %10s" corner setup_ps tns_ps hold_ps hold_tns_ps]
  dict for {corner tag} $::kit_corners {
    lappend lines [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 10 \
      -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 \
      > $dir/${name}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 \
      -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 \
      > $dir/${name}_hold_$corner.rpt
  }
  report_worst_paths $dir/${name}_paths_slow.txt slow 10
  lappend lines [format "utilization %.1f%%" [utilization]]
  set flavours {L 0 R 0 SL 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> tag]} {
      dict incr flavours $tag
      incr cells
    }
  }
  lappend lines "cells $cells"
  dict for {tag count} $flavours {
    lappend lines [format "%s %d (%.1f%%)" [string map {L lvt R rvt SL slvt} $tag] $count [expr {100.0 * $count / $cells}]]
  }
  set text [join $lines \n]
  set fh [open $dir/$name.rpt w]
  puts $fh $text
  close $fh
  puts $text
}
