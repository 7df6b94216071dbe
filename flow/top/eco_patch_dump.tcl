# The dump of one database (DUMP_ODB to DUMP_FILE) for flow/top/eco_patch.py
source flow/top/eco_patch.tcl
read_db $::env(DUMP_ODB)
puts "dump of $::env(DUMP_ODB): [dump_design $::env(DUMP_FILE)]"
