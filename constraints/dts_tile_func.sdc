source /opt/signoff/sdc.tcl

# clock
set period 924
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# functional mode
# scan_en is held low in functional operation, so the scan muxes and the test inputs of the clock
# gates stay out of every functional path.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
# The flow sets ::abstract_view while it writes the timing views, because a driver on the clock
# port would be added into every arc of the views.
if {!([info exists ::abstract_view] && $::abstract_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
}
set_load 10 [all_outputs]

# port budgets
set outside [at_mean_arrival clk]
set wire [expr {$period / 2}]

# router strobes, stub words and reset pipeline
set router_inputs [get_ports {rst_n stub_valid* stub_data* event_open* event_close*}]
set_input_delay {*}$outside -max $wire $router_inputs
set_input_delay {*}$outside -min 0 $router_inputs

# seed link
set_input_delay {*}$outside -max $wire [get_ports seed_credit]
set_input_delay {*}$outside -min 0 [get_ports seed_credit]
set_output_delay {*}$outside -max $wire [get_ports {seed_valid seed_data* seed_backlog}]
set_output_delay {*}$outside -min 0 [get_ports {seed_valid seed_data* seed_backlog}]

# configuration port
set_input_delay {*}$outside -max $wire [get_ports {cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $wire [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rdata*]

# scan chains
set_input_delay {*}$outside -max $wire [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $wire [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
