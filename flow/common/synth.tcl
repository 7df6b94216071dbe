yosys -import
source flow/common/kit.tcl

set design $::env(DESIGN)
set out $::env(LEVEL_DIR)
file mkdir $out/reports

# libraries
set lib_args {}
foreach lib [kit_liberty SS $::env(VT_LIST)] {
  read_liberty -lib $lib
  lappend lib_args -liberty $lib
}
set map_args {}
foreach lib [kit_liberty SS $::env(SYNTH_VT)] {
  lappend map_args -liberty $lib
}
set dont_use_args {}
foreach pattern $kit_synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# elaboration
set slang_args [list -D SYNTHESIS --keep-hierarchy --top $design]
foreach param [env_list SYNTH_PARAMS] {
  lappend slang_args -G $param
}
foreach module [env_list SYNTH_BLACKBOXES] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# coarse synthesis
# Modules above SYNTH_KEEP_COST keep their hierarchy, because ABC mapped the
# flat tile about 145 ps slower.
synth -top $design -run begin:fine
setattr -mod -set gate_cost_equivalent 4 =A:blackbox
keep_hierarchy -min_cost $::env(SYNTH_KEEP_COST)
flatten
opt_clean -purge
tee -o $out/reports/synth_hierarchy.txt ls

# fine synthesis
# The kit's adder map and the early ABC pass are left out, because both give
# slower multipliers on this kit.
synth -top $design -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# name flops after their registers
yosys rename -wire {t:$_*DFF*}
select -assert-none {t:$_DLATCH*}
select -assert-none {t:$_SR*}

# flops
dfflibmap -liberty [kit_liberty SS [lindex $::env(SYNTH_VT) 0] SEQ] {*}$dont_use_args
opt
setundef -zero

# logic mapping for delay at the clock period
# ABC picks between flavours of equal area without regard to leakage, so RVT is
# left out of the mapping to keep LVT the main flavour.
set constraints $out/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell [kit_cell BUFx2]"
puts $fh "set_load 3.898"
close $fh
set abc_script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -D $::env(CLOCK_PERIOD) -constr $constraints {*}$map_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell [kit_cell TIEHIx1] H -locell [kit_cell TIELOx1] L
insbuf -buf [kit_cell BUFx2] A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# reports
tee -o $out/reports/synth_stat.txt stat -top $design {*}$lib_args
tee -q -o $out/reports/synth_stat.json stat -json -top $design {*}$lib_args
exec python3 flow/common/cell_report.py $out/reports/synth_stat.json $out/reports/synth_cells.txt \
  --slvt-limit $::env(SLVT_LIMIT) >@ stdout
