# A timing session of one level: the database, the libraries, the
# constraints with the trees built, and the kit's wire values. Sourced by
# the stage reports, the shift hold repair, the views and the top's ECO.
# LIBS names one corner's libraries. Without it the session defines the slow
# and the fast corner from SLOW_LIBS and FAST_LIBS, as the lane's shift hold
# repair reads them.
source [file join [file dirname [info script]] level.tcl]

read_db [level_env DB]
if {[level_has LIBS]} {
    foreach lib [level_env LIBS] {
        read_liberty $lib
    }
} else {
    define_corners slow fast
    foreach lib [level_env SLOW_LIBS] {
        read_liberty -corner slow $lib
    }
    foreach lib [level_env FAST_LIBS] {
        read_liberty -corner fast $lib
    }
}
set ::clock_tree_built 1
read_sdc [level_env SDC]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
