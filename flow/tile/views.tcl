source flow/common/setup.tcl

# Each corner is written in a session of its own. With both corners loaded,
# write_timing_model gives the fast view the slow clock-to-output, which would
# hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set stage [file rootname [file tail $source]]

read_db $source
# the typical view serves power and clock slew at the top
set view_corners {slow SS typical TT fast FF}
foreach lib [kit_liberty [dict get $view_corners $corner] $::env(VT_LIST)] {
  read_liberty $lib
}
source $kit_platform/liberty_suppressions.tcl

# The clock is propagated from stage 5 on, where the tree exists. The SDC
# leaves the driving cell off the clock port for abstract views.
set ::abstract_view 1
set ::clock_tree_built [expr {[string index $stage 0] >= 5}]
set spef [file rootname $source].spef
if {[file exists $spef]} {
  read_spef $spef
  read_constraints $::env(SDC_FILE)
  set_analysis
} else {
  read_constraints $::env(SDC_FILE)
  set_analysis
  estimate_parasitics -placement
}

set view $level_dir/$::env(DESIGN)_$corner.lib
if {![info exists ::env(VIEW_CLOCK_SLEWS)] || ![file exists $spef]} {
  write_timing_model -library_name dts_tile_$corner -cell_name $::env(DESIGN) $view
} else {
  # VIEW_CLOCK_SLEWS is the low and high end of the slews that the top's tree
  # gives the tile clock pins. No arc of the view follows the clock slew, so
  # the raw model and its insertion arcs are written at the high end.
  lassign $::env(VIEW_CLOCK_SLEWS) low_slew high_slew
  if {$high_slew eq ""} {
    set high_slew $low_slew
  }
  set_input_transition $high_slew [get_ports clk]
  set work $level_dir/views_$corner
  file mkdir $work
  write_timing_model -library_name dts_tile_$corner -cell_name $::env(DESIGN) $work/raw.lib

  # checks and clock-to-output from flat timing
  # write_timing_model leaves the SDC's derates out of every arc, counts the
  # input driver into every check and writes one clock-to-output table from
  # the latest arrival, which left the views up to 37 ps optimistic for hold.
  # The checks are written again from derated flat timing of the same netlist
  # and parasitics at both ends of the slew range, each arc at its worse end,
  # and each output gets an early and a late table.
  # VIEW_INPUT_SLEWS turns each check into a table over the input slew, from
  # flat timing at the SDC driver's slew and at each of these.
  set input_slews {}
  if {[info exists ::env(VIEW_INPUT_SLEWS)] && $::env(VIEW_INPUT_SLEWS) ne ""} {
    set input_slews [list --input-slew {*}$::env(VIEW_INPUT_SLEWS)]
  }
  # VIEW_INPUT_MAX_TRANSITION gives each data input a max_transition, so
  # that the top's repair keeps the slew at the tile pins within the tables.
  set max_transition {}
  if {[info exists ::env(VIEW_INPUT_MAX_TRANSITION)] && $::env(VIEW_INPUT_MAX_TRANSITION) ne ""} {
    set max_transition [list --input-max-transition $::env(VIEW_INPUT_MAX_TRANSITION)]
  }
  exec python3 flow/tile/view_arcs.py $work/raw.lib $view --corner $corner \
    --netlist [file rootname $source].v --spef $spef --sdc $::env(SDC_FILE) \
    --clock-slew $low_slew $high_slew {*}$input_slews {*}$max_transition \
    --work $work --threads $::env(THREADS) >@ stdout 2>@ stderr
}

# timing arcs of the view
set fh [open $level_dir/reports/views_$corner.rpt w]
puts $fh "source $stage"
puts $fh "clock propagated $::clock_tree_built"
puts $fh "parasitics [expr {[file exists $spef] ? {extracted} : {estimated from placement}}]"
puts $fh [format "setup_ps %.1f" [sta::worst_slack -max]]
puts $fh [format "hold_ps %.1f" [sta::worst_slack -min]]
close $fh

# abstract, written with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$::env(DESIGN).lef
}
