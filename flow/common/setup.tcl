source flow/common/kit.tcl
source flow/common/checks.tcl

set_thread_count $::env(THREADS)
set level_dir $::env(LEVEL_DIR)
file mkdir $level_dir/reports

proc read_kit_lefs {} {
  foreach lef [kit_lefs $::env(VT_LIST)] {
    read_lef $lef
  }
}

proc read_kit_liberty {} {
  define_corners {*}[dict keys $::kit_corners]
  dict for {corner tag} $::kit_corners {
    foreach lib [kit_liberty $tag $::env(VT_LIST)] {
      read_liberty -corner $corner $lib
    }
  }
  source $::kit_platform/liberty_suppressions.tcl
}

proc set_analysis {} {
  source $::kit_platform/setRC.tcl
  # clock nets are routed on M5, whose resistance is well under the platform's
  # clock estimate
  set_wire_rc -clock -layer M5
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
  set_dont_use $::kit_dont_use
}

proc set_layers {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
}

proc load_checkpoint {odb} {
  read_db $odb
  read_kit_liberty
  read_constraints $::env(SDC_FILE)
  set_analysis
  set_layers
}

proc write_checkpoint {name} {
  write_db $::level_dir/$name.odb
}
