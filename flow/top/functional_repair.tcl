# Setup and hold in 1.6T mode after the hold cells of shift

read_db $::env(TOP_DB)
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M4 M7}
estimate_parasitics -placement
set_dont_use $::env(TOP_DONT_USE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The buffers of the earlier steps stay, since setup repair would take
# them out again.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(TOP_DB_OUT)
