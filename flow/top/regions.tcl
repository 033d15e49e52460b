# Keep-outs and fences of the top

array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep-outs
# The narrow channels beside the lanes take wires only. The channels
# between rows are kept from the placer, so that only the repeaters that
# the repair steps add will go there.
foreach box $floorplan(side_channels) {
    create_blockage -region $box
}
foreach box $floorplan(row_channels) {
    create_blockage -region $box -soft
}

# Ingress fences
# Each slice is fenced into its own part of the strip along the north pins,
# and the encoder clock's test mux and the top's other registers on fec_clk
# into the middle of it. Left free, the placer spreads the slices of the
# lower rows down to the hub, or each slice over the whole strip.
proc fence {name box insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[llength $insts] == 0} {
        utl::error FLW 40 "fence $name has no cells"
    }
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "Fence $name: [llength $insts] cells"
}

# Synthesis names registers by their unit but not the gates. A gate joins a
# fence when every cell that it drives is in that fence or is a lane, which
# takes in the cones that feed the registers and the gates between them and
# the lane pins, and nothing that the fence shares with other logic.
proc grow_cone {insts} {
    set members [dict create]
    foreach inst $insts {
        dict set members [$inst getName] 1
    }
    set queue $insts
    while {[llength $queue] > 0} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set candidate [$driver getInst]
                if {[dict exists $members [$candidate getName]] || [[$candidate getMaster] isBlock]} {
                    continue
                }
                set inside 1
                foreach output [$candidate getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$output getNet] getBTerms]] > 0} {
                        set inside 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        set owner [$load getInst]
                        if {[$load isInputSignal] && ![[$owner getMaster] isBlock]
                            && ![dict exists $members [$owner getName]]} {
                            set inside 0
                        }
                    }
                }
                if {$inside} {
                    dict set members [$candidate getName] 1
                    lappend insts $candidate
                    lappend queue $candidate
                }
            }
        }
    }
    return $insts
}

set slices [dict create]
set centre {}
foreach inst [$block getInsts] {
    if {[regexp {^u_slice([0-7])\.} [$inst getName] -> lane]} {
        dict lappend slices $lane $inst
    } elseif {[regexp {^u_fec_clk_mux\.} [$inst getName]]} {
        lappend centre $inst
    }
}
foreach cell [all_registers -clock fec_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && ![regexp {^u_slice} [$inst getName]]} {
        lappend centre $inst
    }
}
for {set lane 0} {$lane < 8} {incr lane} {
    fence slice$lane $floorplan(north_region,$lane) [grow_cone [dict get $slices $lane]]
}
fence ingress_control $floorplan(north_region,centre) [grow_cone $centre]

# Lane clock root and calendar
# Left free, they follow the scan and ring pins to the south-west, and the
# lane clock's spine would start from a corner.
set root {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(clk_switch|lane_clk_mux|calendar)\.} [$inst getName]]} {
        lappend root $inst
    }
}
fence lane_clock_root $floorplan(south_region) [grow_cone $root]
