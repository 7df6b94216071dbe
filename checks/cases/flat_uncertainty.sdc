source constraints/dts_top_func.sdc

# deliberately bad: a setup uncertainty that no clk path can meet
set_clock_uncertainty -setup 900 [get_clocks clk]
