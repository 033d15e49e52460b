# Lane timing at one corner, after the tree

read_db $::env(LANE_DB)
foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Parasitics as far as the stage has wires
switch $::env(LANE_PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $::env(LANE_SPEF)
        read_spef $::env(LANE_SPEF)
    }
}

puts "corner $::env(LANE_CORNER)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
