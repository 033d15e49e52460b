# Abstract views of the placed lane, one corner a session

read_db $::env(LANE_DB)
foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_sdc $::env(LANE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The top's clock tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]
set corner $::env(LANE_CORNER)
write_timing_model -library_name fmap_lane_$corner $::env(LANE_VIEWS)/fmap_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/fmap_lane.lef
}
