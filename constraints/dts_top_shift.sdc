source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# shift mode
# scan_en is held high for the whole shift, which selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# scan chains
# The flops of the bridge's pclk side form the last chain, which is timed on pclk. Every other
# chain is on clk.
set outside [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]
set pclk_chain 343
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 4500 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 4500 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$apb_side -max 4500 [get_ports "scan_in\[$pclk_chain\]"]
set_input_delay {*}$apb_side -min 0 [get_ports "scan_in\[$pclk_chain\]"]
set_output_delay {*}$apb_side -max 4500 [get_ports "scan_out\[$pclk_chain\]"]
set_output_delay {*}$apb_side -min 0 [get_ports "scan_out\[$pclk_chain\]"]

# stub and seed links
set link_inputs [get_ports {stub_link_* seed_ready_*}]
set link_outputs [get_ports {seed_valid_* seed_data_*}]
set_input_delay {*}$outside -max 4500 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 4500 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# apb
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 4500 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4500 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# clock domain crossings
set crossing_bound 924
# clk and pclk are asynchronous and meet only in the bridge's two-flop synchronizers. The held
# address, data and state behind a request or acknowledge must settle within one clk cycle.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
# same bound from pclk into clk
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
# no hold check across the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# no hold check across the crossing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn are asynchronous and enter two-flop synchronizers. The bound keeps each pin
# within one clk period of its first stage.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $crossing_bound
# hold has no meaning for an asynchronous pin
set_false_path -hold -from [get_ports {rst_n presetn}]
