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
eco_place $::env(TOP_ECO_PLAN)
global_route -end_incremental
puts "ECO: [llength [get_cells -quiet eco_slew_buffer*]] buffers added"
eco_finish eco
