# ECO on the routed top: a second slew plan put into the routed database
# The first ECO's detailed route leads a few nets round detours of their
# own (10 pins over the limit on layout 20). Their buffers go into the
# routed database: every other cell keeps its place and every other net its
# wires, and only the nets that the plan changes are routed again, so that
# no new detour arises elsewhere. Unchanged cells are locked while the new
# buffers are legalized, since cells moved under their old wires left 93
# shorts in an earlier attempt.
source $::env(TOP_FLOW_DIR)/../common/timing_session.tcl
source $::env(TOP_FLOW_DIR)/fastroute.tcl
source $::env(TOP_FLOW_DIR)/eco_buffers.tcl
set block [ord::get_db_block]

# Plan
remove_fillers
eco_place $::env(TOP_ECO_PLAN)

# The changed nets lose their wires and are routed again.
set cleared [eco_clear_wires]
puts "ECO on routed wires: [llength [get_cells -quiet eco_slew_buffer*]] buffers in all, [dict size $::eco_nets] nets changed, $cleared of them with wires left to clear"

eco_finish eco_routed
