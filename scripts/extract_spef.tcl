# Parasitics of a routed level, extracted from its DEF as the sign-off does
# The router's own extraction splits a wire into pieces of about 50 ohm. The
# sign-off reads the DEF in OpenROAD and keeps a wire between two vias as one
# resistor, which on the release layout moved single port slacks by up to
# 19.8 ps, so the hand-off takes this extraction.

foreach path [concat $::env(SPEF_LEFS) [list $::env(SPEF_DEF)]] {
    if {![file isfile $path]} {
        puts "FAIL extraction: $path is missing"
        exit 1
    }
}

foreach lef $::env(SPEF_LEFS) {
    read_lef $lef
}
read_def $::env(SPEF_DEF)

# Cut resistances
# The technology LEF holds none, so they come from the kit's wire values
# (kOhm there). V9 has none there either, and no signal wire reaches it.
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
}
close $rc

# Extraction
# The kit has one set of rules, and the sign-off times every corner with the
# same parasitics, so each corner's file is a copy of one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set files $::env(SPEF_FILES)
write_spef [lindex $files 0]
foreach file [lrange $files 1 end] {
    file copy -force [lindex $files 0] $file
}
puts "extracted [llength [[ord::get_db_block] getNets]] nets of [[ord::get_db_block] getName] into [llength $files] files"
