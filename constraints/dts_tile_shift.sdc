source /opt/signoff/sdc.tcl

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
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

# port budgets
set outside [at_mean_arrival clk]
set wire [expr {$period / 2}]

# scan chains
set_input_delay {*}$outside -max $wire [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $wire [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
set functional_inputs [get_ports {rst_n stub_valid* stub_data* event_open* event_close* seed_credit cfg_write cfg_addr* cfg_wdata*}]
set functional_outputs [get_ports {seed_valid seed_data* seed_backlog cfg_rdata*}]
set_input_delay {*}$outside -max $wire $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $wire $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
