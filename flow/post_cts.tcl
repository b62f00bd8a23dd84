# port delays follow the mean arrival of the built tree, so the SDC is read
# again behind it before the flow repairs timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
