source flow/handoff/setup.tcl

# Only this corner's libraries are loaded. With several corners loaded,
# write_timing_model gives the fast model the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
read_source
foreach lib [kit_liberty [string toupper $corner] $::env(VT_LIST)] {
  read_liberty $lib
}
foreach lib [env_list HANDOFF_BLOCK_LIBS] {
  read_liberty $lib
}
source $kit_platform/liberty_suppressions.tcl

# The SDC leaves the driving cell off the clock ports when ::abstract_view is
# set, since the model would count it into every arc.
set ::abstract_view 1
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_constraints $::env(HANDOFF_SDC)

# The clock ports take the slew of the model's operating point, because no
# arc of the model follows the clock slew.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition $::env(HANDOFF_CLOCK_SLEW) [get_ports [get_full_name $source]]
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set lib $handoff_dir/$::env(DESIGN)_$corner.lib
set work $handoff_dir/models_$corner
file mkdir $work
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $work/raw.lib

# arcs from derated flat timing
# write_timing_model leaves the SDC's derates out of every arc, counts the
# input driver into every check and writes one clock-to-output table from the
# latest arrival. The checks and clock-to-output tables are written again from
# flat timing of the level's netlist, with each block linked as a module and
# read with its own parasitics.
set flat {}
foreach netlist [env_list HANDOFF_NETLISTS] {
  lappend flat --netlist $netlist
}
foreach {instances spef} [env_list HANDOFF_BLOCK_SPEF] {
  lappend flat --block-spef $instances $spef
}
exec python3 flow/handoff/model_arcs.py $work/raw.lib $lib.part {*}$flat \
  --corner [dict get {ss slow ff fast} $corner] --spef $::env(HANDOFF_SPEF) --sdc $::env(HANDOFF_SDC) \
  --clock-slew $::env(HANDOFF_CLOCK_SLEW) --work $work --threads $::env(THREADS) >@ stdout 2>@ stderr
finish_file $lib "/* %s, corner [string toupper $corner] */"
