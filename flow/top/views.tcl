# Hand-off views of the top, one corner a session
# The same steps as the lane's views: the final layout's own extraction, the
# constraints without driving cells (a driver at a clock port would be
# counted into every arc), and no source latency, which the parent's clock
# tree supplies. The LEF is written once, with the slow corner.
source [file join [file dirname [info script]] timing_session.tcl]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set corner $::env(TOP_CORNER)
set spef [file join $::env(TOP_VIEWS) fmap_top_$corner.spef]
write_spef $spef
read_spef $spef

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fmap_top_$corner $::env(TOP_VIEWS)/fmap_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/fmap_top.lef
}
