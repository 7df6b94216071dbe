source flow/common/setup.tcl

set ::clock_tree_built 1
load_checkpoint $level_dir/6_2_repair.odb

# filler
# Only plain fillers are used. Decap cells placed after routing can break
# spacing to the wires. Each flavour needs its own, because a gap takes the
# threshold implant of its neighbours.
set fillers {}
foreach cell $::env(FILL_CELLS) {
  foreach vt $::env(VT_LIST) {
    lappend fillers ${cell}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_checkpoint 6_final
write_def $level_dir/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $level_dir/6_final.v

# timing on extracted parasitics
# Each corner reads the SPEF on its own, otherwise the fast corner keeps the
# slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $level_dir/6_final.spef
dict for {corner tag} $kit_corners {
  read_spef -corner $corner $level_dir/6_final.spef
}

# The fillers are taken out of this session once the files are written, so
# that the cell counts of the summary compare with the earlier stages.
remove_fillers
report_stage 6_final

# clock tree
set fh [open $level_dir/reports/6_final_clock.rpt w]
dict for {corner tag} $kit_corners {
  puts $fh [format "mean insertion delay %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $fh
dict for {corner tag} $kit_corners {
  report_clock_latency -scenes $corner >> $level_dir/reports/6_final_clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $level_dir/reports/6_final_electrical.rpt

# picture
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $level_dir/6_final.png

check_supplies
check_constraints
