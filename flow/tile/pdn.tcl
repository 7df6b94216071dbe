source flow/common/setup.tcl

read_db $level_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# grid
# Rails on M1 and M2 follow the rows. M5 straps carry the supply pins, where
# the straps of the top reach down to the tile.
define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

write_checkpoint 3_pdn

check_supplies 0
