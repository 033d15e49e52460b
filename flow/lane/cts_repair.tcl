# Timing repair after the tree

# Reading the constraints again lets the port delays count from the mean
# arrival at each clock's registers.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
