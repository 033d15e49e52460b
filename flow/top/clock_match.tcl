# ECO on the routed top: the clock match's delay buffers
# Only the plan's cells move and only their nets are routed again, as in the
# slew rounds (eco_routed.tcl).
source $::env(TOP_FLOW_DIR)/../common/timing_session.tcl
source $::env(TOP_FLOW_DIR)/fastroute.tcl
source $::env(TOP_FLOW_DIR)/eco_buffers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx4_ASAP7_75t_L

# Nets on a cell's pins are routed again.
proc note_nets {cell} {
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            dict set ::eco_nets [get_full_name $net] 1
        }
    }
}

proc location_of {name} {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# A delay buffer taken out of a branch
# The timer's remove_buffers takes every buffer of the design when it is
# given none, so the name must match exactly one.
proc clock_match_remove {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [get_property [get_lib_cells -of_objects $cell] name] ne $::delay_cell} {
        utl::error FLW 90 "$name is no delay buffer of the clock match"
    }
    note_nets $cell
    remove_buffers $cell
}

# Delay buffers ahead of a root's scan input, beside its test mux
proc clock_match_scan_delay {mux count} {
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -load_pins [get_pins $mux.u_gate_scan/A] -buffer_cell $::delay_cell \
            -buffer_name scan_clk_delay_$mux -net_name scan_clk_delay_$mux -location [location_of $mux.u_gate_scan]]
        lappend ::match_buffers $buffer
        note_nets $buffer
    }
}

# Delay buffers behind the tap of the top's lane-clock registers
proc clock_match_top_delay {count} {
    unset_dont_touch [get_cells lane_clk_tap]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -net [get_nets lane_clk_top] -buffer_cell $::delay_cell \
            -buffer_name lane_clk_delay -net_name lane_clk_delay -location [location_of lane_clk_tap]]
        lappend ::match_buffers $buffer
        note_nets $buffer
    }
    set_dont_touch [get_cells lane_clk_tap]
}

# Plan
# The new buffers are kept from later repairs once all are in, since a kept
# buffer can no longer be buffered again.
# Every placed cell is locked while the new buffers are legalized. The
# locked cells are found again by name, because a removed buffer is gone.
set match_buffers {}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
global_route -start_incremental
source $::env(TOP_MATCH_PLAN)
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
foreach buffer $match_buffers {
    set_dont_touch $buffer
}

# The changed nets lose their wires and are routed again.
set cleared [eco_clear_wires]
puts "ECO clock match: [dict size $::eco_nets] nets changed, $cleared of them with wires left to clear"

eco_finish clock_match
