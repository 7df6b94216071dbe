source flow/common/setup.tcl

load_checkpoint $level_dir/4_1_global_place.odb
estimate_parasitics -placement

# electrical repair, also of the scan nets stitched after global placement
repair_design

# legalization
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
report_stage 4_place
report_cell_usage -verbose -file $level_dir/reports/4_place_cells.rpt

# picture
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $level_dir/4_place.png

write_checkpoint 4_place

check_supplies
check_constraints
