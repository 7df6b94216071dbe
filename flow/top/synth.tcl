source flow/common/synth.tcl

# tile parameters
# The tile instances carry their default parameters into the netlist, where the
# Verilog reader of the layout tools rejects them. The tile is hardened at those
# defaults, so they are dropped and the netlist is written again.
set tile_cells [tee -q -s result.string dump t:dts_tile]
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\w+)} $tile_cells] {
  lappend names $name
}
set unset_args {}
foreach name [lsort -unique $names] {
  lappend unset_args -unset $name
}
if {[llength $unset_args] > 0} {
  setparam {*}$unset_args t:dts_tile
  write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
}
