set scan_enable_clock scan_clk
source constraints/crb_top_func.sdc

# test clock
# scan_en is held low in functional operation and switches only under test, where the clock runs at the
# shift mode's 10 ns. The flow times it against that clock, a second clock on clk that never runs with
# core_clk, because a single core cycle cannot carry it to the scan flops of the top and the partitions.
create_clock -name $scan_enable_clock -period 10000 -add [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $scan_enable_clock]
set_clock_uncertainty -hold 8 [get_clocks $scan_enable_clock]
set_clock_groups -physically_exclusive -group core_clk -group $scan_enable_clock

# scan enable
# The flow leaves scan_en free, so that placement and repair also see the shift paths and fix their hold.
unset_case_analysis [get_ports scan_en]
set test_outside [at_mean_arrival $scan_enable_clock]
set_input_delay {*}$test_outside -max 2500 [get_ports scan_en]
set_input_delay {*}$test_outside -min 0 [get_ports scan_en]
