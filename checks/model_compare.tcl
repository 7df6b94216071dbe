source flow/common/kit.tcl

set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)

proc fail {text} {
  puts "error: $text"
  exit 1
}

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# libraries of one corner
foreach lib [kit_liberty [dict get $kit_corners $corner] $::env(VT_LIST)] {
  read_liberty $lib
}
if {$side eq "model"} {
  if {![file exists $::env(MODEL_LIB)]} {
    fail "no timing model $::env(MODEL_LIB)"
  }
  read_liberty $::env(MODEL_LIB)
}

# netlists
foreach netlist $::env(MODEL_NETLISTS) {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
if {![link_design $::env(MODEL_TOP)]} {
  fail "$::env(MODEL_TOP) does not link"
}

# constraints
# The port budgets and loads belong to the level above, so the SDC is read
# without them and every arc is measured from the pin. The model keeps the
# SDC's input driver, which the views are written with, and flat timing takes
# the slew that the driver gives each model pin instead, because at the level
# above the driver's delay is that level's own.
set ignored {set_input_delay set_output_delay set_load}
set pin_slews [expr {[info exists ::env(MODEL_PIN_SLEWS)] ? $::env(MODEL_PIN_SLEWS) : ""}]
if {$side eq "flat" || $pin_slews ne ""} {
  lappend ignored set_driving_cell
}
foreach command $ignored {
  rename ::$command ::model_$command
  proc ::$command {args} {}
}
set ::clock_tree_built 1
set ::abstract_view 1
set status [catch {source $::env(MODEL_SDC)} message]
foreach command $ignored {
  rename ::$command {}
  rename ::model_$command ::$command
}
if {$status} {
  fail "$::env(MODEL_SDC): $message"
}

# operating point
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  lappend clocks $clock
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {![llength $clocks]} {
  fail "$::env(MODEL_SDC) defines no clock on a port"
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
set_input_transition $::env(MODEL_CLOCK_SLEW) [get_ports $clock_ports]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay $outputs
}

set rows {}

# input slews
# MODEL_PIN_SLEWS names a file of the slews that the level above brings to
# each input (port, edge, slew). The model then takes them instead of the
# SDC's driver. Flat timing takes the slews of the model's pins.
set slews {}
if {$side eq "model" && $pin_slews ne ""} {
  if {![file exists $pin_slews]} {
    fail "no input slews $pin_slews"
  }
  set handle [open $pin_slews]
  gets $handle header
  if {$header ne "port,edge,slew,instance"} {
    fail "$pin_slews does not begin with port,edge,slew,instance"
  }
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] port edge slew
    if {[llength [split $line ,]] != 4 || $edge ni {rise fall} || ![string is double -strict $slew]} {
      fail "$pin_slews: unread line '$line'"
    }
    dict set slews $port $edge $slew
  }
  close $handle
} elseif {$side eq "flat"} {
  set handle [open $::env(MODEL_INPUT_SLEWS)]
  foreach line [split [read $handle] \n] {
    lassign [split $line ,] group port related edge load value
    if {$group eq "input_slew"} {
      dict set slews $port $edge $value
    }
  }
  close $handle
}

proc set_input_slews {inputs slews} {
  foreach port $inputs {
    foreach edge {rise fall} {
      set_input_transition -$edge [dict get $slews [get_full_name $port] $edge] $port
    }
  }
}

# The supply pins that write_timing_model lists as inputs of the view have no
# arc and no slew at the level above, so they are the only inputs left out.
set supply_ports {VDD VSS}
if {[dict size $slews]} {
  set slewed_inputs {}
  foreach port $data_inputs {
    set name [get_full_name $port]
    if {![dict exists $slews $name rise] || ![dict exists $slews $name fall]} {
      if {$side eq "model" && $name in $supply_ports} {
        continue
      }
      fail "no input slew for $name"
    }
    lappend slewed_inputs $port
  }
  set_input_slews $slewed_inputs $slews
}
if {$side eq "model"} {
  foreach port $data_inputs {
    foreach edge {rise fall} {
      lappend rows [list input_slew [get_full_name $port] {} $edge {} [get_property $port slew_max_$edge]]
    }
  }
}

# parasitics
# They are read once the operating point is set, and a hardened block's
# parasitics go into each of its instances under the instance's own path, as
# flat timing does.
if {$side eq "flat"} {
  foreach {pattern spef} $::env(MODEL_BLOCK_SPEF) {
    if {![file exists $spef]} {
      fail "no parasitics $spef"
    }
    set instances [get_cells -quiet $pattern]
    if {![llength $instances]} {
      fail "no instance matches $pattern"
    }
    foreach instance $instances {
      if {[get_property $instance is_hierarchical] != 1} {
        fail "[get_full_name $instance] is linked as a cell, not as a module"
      }
      read_spef -path [get_full_name $instance] $spef
    }
  }
  if {![file exists $::env(MODEL_SPEF)]} {
    fail "no parasitics $::env(MODEL_SPEF)"
  }
  read_spef $::env(MODEL_SPEF)

  set annotation_report [file rootname $::env(MODEL_CSV)]_annotation.rpt
  report_parasitic_annotation > $annotation_report
  set handle [open $annotation_report]
  set annotation [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no driver count in $annotation_report"
  }
  set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
  puts "note: $unannotated of $cells cells drive nets without parasitics"
  if {$unannotated > 0.01 * $cells} {
    fail "$unannotated of $cells cells drive unannotated nets"
  }
}

# setup and hold at the inputs
# The worst check of each clock is kept, as the model keeps the largest
# margin over every register that an input reaches. The data delay counts
# from the level's pin, which is the port in flat timing and the model's own
# pin, at the end of the path, in the model.
proc input_checks {inputs entry point} {
  set rows {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {group min_max} {setup max hold min} {
        set seen {}
        foreach end [find_timing_paths -${edge}_from $port -path_delay $min_max \
                       -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
          if {![$end is_check]} {
            continue
          }
          set related [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
          if {$related in $seen} {
            continue
          }
          lappend seen $related
          set data [expr {[ps [$end data_arrival_time]] - [get_property [lindex [get_property $end points] $entry] arrival]}]
          set clock [ps [$end target_clk_delay]]
          set margin [ps [$end margin]]
          if {$group eq "setup"} {
            set value [expr {$data - $clock + $margin}]
          } else {
            set value [expr {$clock + $margin - $data}]
          }
          lappend rows [list $group $name $related $edge $point $value]
        }
      }
    }
  }
  return $rows
}

set entry [expr {$side eq "model" ? "end" : 0}]
lappend rows {*}[input_checks $data_inputs $entry {}]

# the same at each of MODEL_SWEEP_SLEWS on every input
# These rows carry the input slew in the load column. The slews of the first
# checks are set again afterwards.
if {[info exists ::env(MODEL_SWEEP_SLEWS)] && $::env(MODEL_SWEEP_SLEWS) ne ""} {
  if {![dict size $slews]} {
    fail "the model keeps the SDC's driving cell, which overrides an input transition"
  }
  foreach slew $::env(MODEL_SWEEP_SLEWS) {
    set_input_transition $slew $data_inputs
    lappend rows {*}[input_checks $data_inputs $entry $slew]
  }
  set_input_slews $data_inputs $slews
}

# clock to output and input to output, at every load of the model's tables
# OpenSTA keeps the reduced parasitics of a port's net from the first load
# that it timed, so each new load is followed by reading the level's own
# parasitics again, which hold every port net.
foreach load $::env(MODEL_LOADS) {
  set_load $load $outputs
  if {$side eq "flat"} {
    read_spef $::env(MODEL_SPEF)
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach min_max {max min} {
        set seen {}
        foreach end [find_timing_paths -${edge}_to $port -path_delay $min_max \
                       -group_path_count 50 -endpoint_path_count 50 -sort_by_slack] {
          set start [get_property [lindex [get_property $end points] 0] pin]
          if {[get_property $start is_port]} {
            set group combinational_$min_max
            set related [get_full_name $start]
          } else {
            set group clock_out_$min_max
            set related [get_full_name [lindex [get_property [get_property $end startpoint_clock] sources] 0]]
          }
          if {"$group $related" in $seen} {
            continue
          }
          lappend seen "$group $related"
          lappend rows [list $group $name $related $edge $load [ps [$end data_arrival_time]]]
        }
      }
    }
  }
}

# clock insertion inside the level, early and late, for the record
if {$side eq "flat"} {
  foreach clock $clocks {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set vertex [lindex [$pin vertices] 0]
      foreach {min_max list} {min early max late} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
        if {$path ne "NULL"} {
          lappend $list [ps [$path arrival]]
        }
      }
    }
    if {![llength $early]} {
      fail "no register is clocked by [get_name $clock]"
    }
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lappend rows [list insertion_min $port $port rise {} [tcl::mathfunc::min {*}$early]]
    lappend rows [list insertion_max $port $port rise {} [tcl::mathfunc::max {*}$late]]
  }
}

set handle [open $::env(MODEL_CSV) w]
puts $handle "group,port,related,edge,load,value"
foreach row $rows {
  puts $handle [join $row ,]
}
close $handle
puts "note: [llength $rows] values written to $::env(MODEL_CSV)"
