# Timing repair of the placed top, before legalization

set block [ord::get_db_block]

# The fences have done their work once global placement has put the slices
# and the clock root in place. Dropped here, they no longer keep the repair
# and clock tree buffers of those cells out of their own regions, and
# legalization only moves cells locally.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Long wires pass over the lanes, whose own routing takes M1 to M6, so the
# router must take them on M7 and, in the channels, M4 to M6. Estimating
# signals on M4 and M7 keeps the repair from buffering them as if they ran
# on M2 and M3.
set_wire_rc -signal -layers {M4 M7}
estimate_parasitics -placement

report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
