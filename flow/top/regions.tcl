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

# Room for the tributary hold cells
# The hold ECO after routing (trib_hold.tcl) puts delay cells ahead of the
# tributary outputs' inverters, which lie in the lower 27 um of the hub (all
# but 28 of the 2,056 on release 1.1). On release 1.1's routed layout it
# planned 2,729 cells of 214.1 um2. Rows spread evenly through that band are
# kept free for them, enough to hold them at half of their sites, so that
# each cell finds room within a few rows of its inverter. Each piece is
# marked for the ECO, which removes them before it places the cells. The
# pieces stop short of the tap columns (a tap every 25 um on the site grid,
# alternating between rows) and of the lane clock root's fence.
set hold_area 214.1
set hold_fill 0.5
set band 27.0
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set geometry [dict create row_height $row_height site_width $site_width \
    tap_pitch [expr {floor(25.0 / $site_width) * $site_width}] hub $floorplan(hub) fence $floorplan(south_region)]

# Pieces of the row at y, as {x0 x1}
proc keep_out_pieces {y geometry} {
    dict with geometry {
        lassign $hub hub_x0 - hub_x1
        lassign $fence fence_x0 fence_y0 fence_x1 fence_y1
    }
    set pieces {}
    for {set x $hub_x0} {$x < $hub_x1 - 1.0} {set x [expr {$x + $tap_pitch}]} {
        set x0 [expr {$x + 2 * $site_width + 0.5}]
        set x1 [expr {min($x + $tap_pitch, $hub_x1 - 2 * $site_width) - 0.5}]
        if {$y + $row_height > $fence_y0 && $y < $fence_y1 && $x1 > $fence_x0 && $x0 < $fence_x1} {
            lappend pieces [list $x0 [expr {min($x1, $fence_x0 - 0.5)}]] [list [expr {max($x0, $fence_x1 + 0.5)}] $x1]
        } else {
            lappend pieces [list $x0 $x1]
        }
    }
    return [lmap piece $pieces {if {[lindex $piece 1] - [lindex $piece 0] < 1.0} continue; set piece}]
}

set hub_y0 [lindex $floorplan(hub) 1]
set band_rows [expr {int($band / $row_height)}]
set strips 0
set room 0.0
while {$room * $hold_fill < $hold_area} {
    incr strips
    set room 0.0
    for {set strip 0} {$strip < $strips} {incr strip} {
        set y [expr {$hub_y0 + int(($strip + 0.5) * $band_rows / $strips) * $row_height}]
        foreach piece [keep_out_pieces $y $geometry] {
            set room [expr {$room + ([lindex $piece 1] - [lindex $piece 0]) * $row_height}]
        }
    }
}
set pieces 0
for {set strip 0} {$strip < $strips} {incr strip} {
    set y [expr {$hub_y0 + int(($strip + 0.5) * $band_rows / $strips) * $row_height}]
    foreach piece [keep_out_pieces $y $geometry] {
        set blockage [create_blockage -region [list [lindex $piece 0] $y [lindex $piece 1] [expr {$y + $row_height}]]]
        odb::dbStringProperty_create $blockage keep_out tributary_hold
        incr pieces
    }
}
puts [format "Keep-out for the tributary hold cells: %d rows in %d pieces, %.1f um2" $strips $pieces $room]
