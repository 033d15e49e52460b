# Placed lane at the slow corner

read_db $::env(LANE_DB)
foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_sdc $::env(LANE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(LANE_DEF)
