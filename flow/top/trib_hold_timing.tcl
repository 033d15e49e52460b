# Slack of every tributary output on flat timing of the top with its eight
# lanes, in one mode and corner
# The session reads both levels as the flat check does (the routed
# netlists, each level's parasitics, the mode's constraints with the trees
# built), so that the port budgets count from the mean arrival over the
# lanes' flops. Only the tributary ports' paths are read, and the lanes' own
# exceptions between fec_clk and ring_clk touch none of them.
set check $::env(TRIB_CHECK)
set side [dict get {hold -min setup -max} $check]

source [file join [file dirname [info script]] .. common flat_design.tcl]
if {[catch {read_flat_design $::env(TRIB_LIBS) $::env(TRIB_TOP_NETLIST) $::env(TRIB_TOP_SPEF) \
                $::env(TRIB_LANE_NETLIST) $::env(TRIB_LANE_SPEF) $::env(TRIB_SDC)} lanes]} {
    utl::error FLW 110 $lanes
}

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
