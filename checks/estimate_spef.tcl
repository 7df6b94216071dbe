source flow/common/setup.tcl

read_db $::env(ODB)
read_kit_liberty
set_analysis
estimate_parasitics -placement -spef_file $::env(SPEF)
