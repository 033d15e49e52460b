# Abstract views of a level, one corner a session
# The constraints come without driving cells (a driver at a clock port would
# be counted into every arc), and with no source latency, which the parent's
# clock tree supplies. PARASITICS is extracted (the default: the final
# layout's own extraction) or placement (estimated wires, for early views of
# a placed lane). The LEF is written once, with the slow corner.
# The top's layout and its sign-off read these 1.6T views of the lane, so
# they keep the layout's own extraction, written beside them
# (fmap_lane_slow_flow.spef and so on). The hand-off's SPEF and its views of
# every mode come from the sign-off's extraction of the DEF
# (scripts/extract_spef.tcl).
source [file join [file dirname [info script]] timing_session.tcl]

set design [[ord::get_db_block] getName]
set corner [level_env CORNER]
switch [level_env PARASITICS extracted] {
    extracted {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        set spef [file join [level_env VIEWS] ${design}_${corner}_flow.spef]
        write_spef $spef
        read_spef $spef
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        error "unknown parasitics [level_env PARASITICS]"
    }
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner [level_env VIEWS]/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [level_env VIEWS]/$design.lef
}
