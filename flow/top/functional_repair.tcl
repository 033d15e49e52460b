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

# Tributary hold against the lanes' flops
# A parent that times the block flat counts the tributaries' hold from the
# block's mean clock arrival, which is the lanes' flops. Those meet the
# hub's tributary registers at the slow corner, but at the fast corner they
# come about 33 ps later, since the lanes' clock runs on the spine's long
# wires and the hub's on cells (flat timing of the release layout: 21.1 ps
# short of hold at FF). The wire estimates of this step put the lead at
# 11 ps only, so the lead is taken from the flat timing. Each tributary
# output that then misses hold gets a delay cell ahead of the cell that
# drives its pin, in the hub. Beside the pins, 818 of them filled the rows
# along the south edge, and the first ECO round's detailed routing then ran
# 38 minutes against 10 on the release layout. The committed constraints
# keep their 0 ps budget against the hub's registers.
set lead $::env(TOP_TRIB_LEAD_PS)
set_output_delay {*}[at_mean_arrival dsp_clk_a] -min [expr {-$lead}] [get_ports trib*]
puts "Tributary hold: $lead ps of lead for the lanes' flops at the fast corner"

proc port_hold_slack {port} {
    set worst 1e9
    foreach path [find_timing_paths -to [get_ports $port] -path_delay min -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Two passes over the ports, with the wires estimated again between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inserted 0
foreach pass {1 2} {
    set short {}
    foreach port [lsort -dictionary [lmap port [get_ports trib*] {get_full_name $port}]] {
        if {[port_hold_slack $port] < $::env(TOP_HOLD_MARGIN)} {
            lappend short $port
        }
    }
    foreach port $short {
        set net [get_nets -of_objects [get_ports $port]]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set inputs [get_pins -of_objects $driver -filter "direction == input"]
        if {[llength $driver] != 1 || [llength $inputs] != 1} {
            utl::error FLW 69 "$port is not driven by a single-input cell"
        }
        lassign [[$block findInst [get_full_name $driver]] getLocation] x y
        insert_buffer -load_pins $inputs -buffer_cell $::env(TOP_TRIB_DELAY) \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name trib_hold -net_name trib_hold
    }
    incr inserted [llength $short]
    estimate_parasitics -placement
    puts "Tributary hold, pass $pass: [llength $short] outputs short"
}
puts "Tributary hold: $inserted delay cells"
foreach inst [get_cells -quiet trib_hold*] {
    set_dont_touch $inst
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(TOP_DB_OUT)
