# Setup and hold on the global routes, by sizing and hold cells

global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and load on the routes' own layers. The buffers that the repair put
# in after placement were sized on the M4 and M7 estimate, and the longest
# wires over the lanes came out slower on their routes (up to 696 ps at SS
# against 320 ps in the first sign-off of the routed top). No wire is cut
# for its length alone.
repair_design -slew_margin 20 -cap_margin 20

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The guides were written before this step.
write_guides $::env(RESULTS_DIR)/route.guide
