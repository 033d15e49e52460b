# Timing of a level at one corner, after the trees
# PARASITICS says how far the stage has wires: placement, global_routing or
# extracted (written to SPEF and read back). SIGNAL_LAYERS, where the level
# gives it, sets the estimated signal wires' layers, as the level's repairs
# estimate them.
source [file join [file dirname [info script]] timing_session.tcl]

switch [level_env PARASITICS] {
    placement {
        set_wire_rc -clock -layer M5
        if {[level_has SIGNAL_LAYERS]} {
            set_wire_rc -signal -layers [level_env SIGNAL_LAYERS]
        }
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef [level_env SPEF]
        read_spef [level_env SPEF]
    }
    default {
        error "unknown parasitics [level_env PARASITICS]"
    }
}

puts "corner [level_env CORNER]"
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
