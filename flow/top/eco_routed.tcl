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

# The changed nets lose their wires and are routed again.
set cleared 0
foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
global_route -end_incremental
puts "ECO on routed wires: [llength [get_cells -quiet eco_slew_buffer*]] buffers in all, [dict size $::eco_nets] nets changed, $cleared of them with wires left to clear"

detailed_route -output_drc $::env(TOP_REPORTS)/eco_routed_drc.rpt -droute_end_iter 30 -verbose 1 -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(TOP_DB_OUT)

# Slew on the new routes, for the log
source $::env(TOP_FLOW_DIR)/slew_repair.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_REPORTS)/eco_routed.spef
read_spef $::env(TOP_REPORTS)/eco_routed.spef
puts "ECO: [llength [slew_violators]] pins over their slew limit after it"
report_slew_left
