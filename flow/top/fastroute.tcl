# Global routing layers and capacity

array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Signals that pass over a lane keep to their share of its M7 tracks, and
# the rest of the through traffic goes over the banks and channels.
for {set lane 0} {$lane < 8} {incr lane} {
    set_global_routing_region_adjustment $floorplan(lane_box,$lane) -layer M7 \
        -adjustment [expr {1.0 - $floorplan(lane_m7_share)}]
}

# Row 0's egress
# Its wires run down the side channels from repeater to repeater and keep
# to M4 to M7, since the router put most of them on M3 there, and one 96 um
# hop on M3 took 108 ps with a slew of 338 ps at SS. The nets are found from
# the lanes' egress pins through the repeaters and buffers on them.
set block [ord::get_db_block]
set egress_nets {}
foreach lane {0 1} {
    set queue {}
    foreach iterm [[$block findInst u_lane$lane] getITerms] {
        if {[regexp {^eg_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        lappend egress_nets [$net getName]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
if {[llength $egress_nets] < 2 * 258} {
    utl::error FLW 24 "found [llength $egress_nets] egress nets of row 0, not at least [expr {2 * 258}]"
}
set_net_routing -layers M4-M7 [get_nets $egress_nets]
