# ECO: the slew plan applied to the globally routed top, which is then
# routed again
# A buffer put into the routed database and routed alone left 93 shorts
# beside cells that it did not touch, and routing every net again from the
# routed database took the router three times its first run. Applied to the
# database of the global route, whose guides the router was given the first
# time, the plan costs one more detailed route of the usual length. The new
# routes take a few detours of their own, but a second plan made on them
# and applied with the first left the router with 46 shorts (layout 18).
source $::env(TOP_FLOW_DIR)/../common/timing_session.tcl
source $::env(TOP_FLOW_DIR)/fastroute.tcl
set block [ord::get_db_block]

source $::env(TOP_FLOW_DIR)/eco_buffers.tcl

# Plan
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
source $::env(TOP_ECO_PLAN)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
puts "ECO: [llength [get_cells -quiet eco_slew_buffer*]] buffers added"

# Detailed route and filler cells, as the flow runs them
detailed_route -output_drc $::env(TOP_REPORTS)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1 -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(TOP_DB_OUT)

# Slew on the new routes, for the log
source $::env(TOP_FLOW_DIR)/slew_repair.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_REPORTS)/eco.spef
read_spef $::env(TOP_REPORTS)/eco.spef
puts "ECO: [llength [slew_violators]] pins over their slew limit after it"
report_slew_left
