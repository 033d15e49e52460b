# Slack of every tributary output on flat timing of the top with its eight
# lanes, in one mode and corner
# The session reads both levels as the flat check does (the routed
# netlists, each level's parasitics, the mode's constraints with the trees
# built), so that the port budgets count from the mean arrival over the
# lanes' flops. Only the tributary ports' paths are read, and the lanes' own
# exceptions between fec_clk and ring_clk touch none of them.
set check $::env(TRIB_CHECK)
set side [dict get {hold -min setup -max} $check]
foreach path [list $::env(TRIB_TOP_NETLIST) $::env(TRIB_TOP_SPEF) $::env(TRIB_LANE_NETLIST) \
                  $::env(TRIB_LANE_SPEF) $::env(TRIB_SDC) {*}$::env(TRIB_LIBS)] {
    if {![file isfile $path]} {
        utl::error FLW 110 "$path is missing"
    }
}

foreach lib $::env(TRIB_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TRIB_LANE_NETLIST)
read_verilog $::env(TRIB_TOP_NETLIST)
link_design fmap_top

set lanes [lsort [lmap cell [get_cells -filter "ref_name == fmap_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
    utl::error FLW 111 "the top has [llength $lanes] lane instances, not 8"
}
read_spef $::env(TRIB_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(TRIB_LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(TRIB_SDC)
set_propagated_clock [all_clocks]

# Worst slack of each output
set ports [lsort -dictionary [lmap port [get_ports trib*] {get_full_name $port}]]
if {[llength $ports] != 2056} {
    utl::error FLW 112 "[llength $ports] tributary outputs, not 2056"
}
set out [open $::env(TRIB_OUT).part w]
puts $out "port\t${check}_ps\tdriver\tfeeder"
set worst {}
foreach port $ports {
    set slack [get_property [get_ports $port] slack[string map {- _} $side]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        utl::error FLW 113 "$port has no $check slack ($slack)"
    }
    set driver [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"]
    if {[llength $driver] != 1} {
        utl::error FLW 114 "$port has [llength $driver] drivers"
    }
    set inverter [get_property $driver instance]
    set feeder [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inverter -filter "direction == input"]] \
        -filter "direction == output"]
    if {[llength $feeder] != 1} {
        utl::error FLW 114 "the cell that drives $port has [llength $feeder] drivers at its inputs"
    }
    puts $out [format "%s\t%.2f\t%s\t%s" $port $slack [get_property $inverter ref_name] \
        [get_property [get_property $feeder instance] ref_name]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $port]
    }
}
close $out
file rename -force $::env(TRIB_OUT).part $::env(TRIB_OUT)
puts [format "Tributary %s: worst %.1f ps at %s" $check {*}$worst]
report_checks -to [get_ports [lindex $worst 1]] -path_delay [string range $side 1 end] -format full_clock_expanded -digits 1
