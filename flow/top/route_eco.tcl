# ECO after detailed routing: slew on the extracted wires
# Wires through the crowded channels came out slower on their detailed
# routes than on their global ones: on the eighth layout of the top, 35 pins
# were over the slew limit at the final extraction, the worst a ring hop
# between lanes 4 and 6, 30 um apart, that the router led 275 um round the
# channel between rows 2 and 3 (599 ps against 320 ps). Each such pin gets a
# buffer here as after global routing; the cells already placed are locked,
# so that only the new buffers move, and only the nets on new or resized
# cells are routed again.
source $::env(TOP_FLOW_DIR)/slew_repair.tcl

proc extracted_violators {spef} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    return [slew_violators]
}

set block [ord::get_db_block]
set violators [extracted_violators $::env(RESULTS_DIR)/5_2_route_eco.spef]
puts "Route ECO: [llength $violators] pins over their slew limit on the extracted wires"
# Two rounds at most: the first round's buffers can leave their own inputs
# at the end of a long wire.
for {set round 0} {$round < 2 && [llength $violators] > 0} {incr round} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set touched [buffer_slow_pins $violators]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The new and resized cells' nets lose their wires and are routed again.
    set nets {}
    foreach name $touched {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "Route ECO round $round: [llength $touched] cells added or resized, [dict size $nets] nets routed again"
    global_route -end_incremental
    detailed_route {*}$::all_args
    set violators [extracted_violators $::env(RESULTS_DIR)/5_2_route_eco.spef]
    puts "Route ECO round $round: [llength $violators] pins over their slew limit after it"
}
report_slew_left
