# setup repair on the legal placement
# Hold waits for the clock tree, and the repair keeps no margin here: the 40 ps reserve is taken after the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement

# supplies of the cells that buffering, repair and scan added since the grid was built
global_connect
