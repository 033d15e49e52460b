# A timing session of the top at one corner: the database, that corner's
# libraries, the constraints with the trees built, and the kit's wire
# values. Sourced by the stage reports and the hand-off views.
read_db $::env(TOP_DB)
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
