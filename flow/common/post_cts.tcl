# port budgets against the built tree
# The SDC counts port delays from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# timing repair
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement
global_connect
