source constraints/katherine_dtl_func.sdc

# half a period of setup margin, beyond any slack of the routed design
set_clock_uncertainty -setup 357.0 [get_clocks core_clk]
