# Abstract views of the lane, one corner a session

read_db $::env(LANE_DB)
foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(LANE_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file join $::env(LANE_VIEWS) fmap_lane_$::env(LANE_CORNER).spef]
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The top's clock tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]
set corner $::env(LANE_CORNER)
write_timing_model -library_name fmap_lane_$corner $::env(LANE_VIEWS)/fmap_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/fmap_lane.lef
}
