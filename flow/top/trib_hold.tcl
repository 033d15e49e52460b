# Tributary hold ECO: the plan's delay cells put into the routed top, ahead
# of the inverter that drives each short output
# The cells go into the routed database as the slew ECO's buffers do:
# every other cell keeps its place and every other net its wires, and only
# the nets that the cells split are routed again.
source $::env(TOP_FLOW_DIR)/../common/timing_session.tcl
source $::env(TOP_FLOW_DIR)/fastroute.tcl
source $::env(TOP_FLOW_DIR)/eco_buffers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The rows kept free for these cells (regions.tcl) are opened to them.
set opened 0
foreach blockage [$block getBlockages] {
    set mark [odb::dbStringProperty_find $blockage keep_out]
    if {$mark ne "NULL" && [$mark getValue] eq "tributary_hold"} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
if {$opened == 0} {
    utl::warn FLW 115 "the layout has no keep-out for the tributary hold cells"
}
puts "Tributary hold: $opened keep-out pieces removed"

# Each cell of a chain goes between the cells before it and the inverter.
set ::planned {}
proc trib_hold_chain {port args} {
    set net [get_nets -of_objects [get_ports $port]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set inputs [get_pins -of_objects $driver -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $inputs] != 1} {
        utl::error FLW 116 "$port is not driven by a single-input cell"
    }
    lassign [[[ord::get_db_block] findInst [get_full_name $driver]] getLocation] x y
    set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    foreach cell $args {
        dict set ::eco_nets [get_full_name [get_nets -of_objects $inputs]] 1
        set hold [insert_buffer -load_pins $inputs -buffer_cell $cell -location $location \
            -buffer_name trib_hold_eco -net_name trib_hold_eco]
        set_dont_touch $hold
        foreach pin [get_pins -of_objects $hold] {
            dict set ::eco_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
        lappend ::planned [list [get_full_name $hold] {*}$location]
    }
}

remove_fillers
eco_place $::env(TOP_TRIB_COMMANDS)

# How far legalization moved the cells from their inverters
set moves {}
foreach item $::planned {
    lassign $item name x y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    lappend moves [expr {abs($placed_x / double($dbu) - $x) + abs($placed_y / double($dbu) - $y)}]
}
set moves [lsort -real $moves]
if {[llength $moves] > 0} {
    puts [format "Tributary hold: %d cells placed, moved %.1f um at the median and %.1f um at most" \
        [llength $moves] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]
}

set cleared [eco_clear_wires]
puts "Tributary hold: [llength $::planned] cells, [dict size $::eco_nets] nets changed, $cleared of them with wires cleared"

eco_finish trib_hold
