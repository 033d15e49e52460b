# Setup and hold on the global routes, by sizing and hold cells

global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew on the routes' own layers
# The buffers that the repair put in after placement were sized on the M4
# and M7 estimate, and the longest wires over the lanes came out slower on
# their routes (up to 696 ps at SS against 320 ps in the first sign-off of
# the routed top). The loop aims at 80% of the limit: detailed routes
# through the crowded channels came out slower than their global ones, and
# the sign-off's extraction adds the metal fill's coupling (13 pins that
# the extraction before fill had left under 320 ps read up to 464 ps at
# sign-off). An ECO after detailed routing that rerouted the buffered nets
# left the layout with markers and shorts, so the margin is taken here.
# Three rounds at most.
source $::env(TOP_FLOW_DIR)/slew_repair.tcl
set_max_transition 256 [current_design]
set slew_cells 0
for {set round 0} {$round < 3} {incr round} {
    set violators [slew_violators]
    puts "Slew round $round: [llength $violators] pins over their limit"
    if {[llength $violators] == 0} {
        break
    }
    incr slew_cells [llength [buffer_slow_pins $violators]]
    detailed_placement
    estimate_parasitics -global_routing
}
puts "Slew repair: $slew_cells buffers added or resized"
report_slew_left
set_max_transition 320 [current_design]

# Where hold misses before the repair, by start and end, for the run record
proc hold_summary {margin} {
    set groups {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set key "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        regsub -all {\[\d+\]} $key {[]} key
        regsub -all {\$[^/ ]*} $key {} key
        set slack [get_property $path slack]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] count worst
            dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set groups $key [list 1 $slack]
        }
    }
    set shown 0
    foreach {key value} [lsort -stride 2 -index {1 0} -integer -decreasing $groups] {
        puts [format "Hold under margin: %5d ends, worst %7.1f ps, %s" {*}$value $key]
        if {[incr shown] == 12} {
            break
        }
    }
}
hold_summary $::env(HOLD_SLACK_MARGIN)

# Setup repair sizes cells only and takes out no buffer, since the hold
# cells of shift look like buffers that 1.6T mode does not need.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The guides were written before this step.
write_guides $::env(RESULTS_DIR)/route.guide
