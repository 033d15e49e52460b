# Parasitics of the routed top for the ECO's plan
# The router's own extraction splits a long wire into pieces of about
# 50 ohm, each with its share of the coupling. The sign-off's extractor,
# reading the layout as DEF, keeps a wire between two vias as one resistor
# with its coupling at the far node, which reads much slower slews on long
# single-layer wires: on the release layout the router's extraction gave
# 196 ps at load_slew127548/A (a 190 um wire on one layer) where sign-off
# gave 327 ps. This session extracts the DEF as the sign-off does, and its
# parasitics equal the sign-off's.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(TOP_ECO_DEF)

# Cut resistances
# The technology LEF holds none, so they come from the kit's wire values
# (kOhm there).
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
        puts "Cut $cut: [expr {$kohm * 1000.0}] ohm"
    }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_ECO_SPEF)
