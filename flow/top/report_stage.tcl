# Top timing at one corner, after the trees

source [file join [file dirname [info script]] timing_session.tcl]

# Parasitics as far as the stage has wires
switch $::env(TOP_PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        set_wire_rc -signal -layers {M4 M7}
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $::env(TOP_SPEF)
        read_spef $::env(TOP_SPEF)
    }
}

puts "corner $::env(TOP_CORNER)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {fanout cap} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
