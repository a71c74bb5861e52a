source constraints/crb_top_func.sdc

# the flow leaves scan_en free, so that placement and repair also see the shift paths and fix their hold
unset_case_analysis [get_ports scan_en]

# scan_en changes only in shift mode, whose clock has a 10 ns period, so at the core clock its paths get
# eight cycles for setup and keep their hold check at the launch edge
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
