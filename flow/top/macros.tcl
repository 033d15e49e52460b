# Lanes and banks of the top

array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lanes
# Each lane is found by its instance name, which carries its lane number.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fmap_lane"} {
        continue
    }
    if {![regexp {u_lane([0-7])$} [$inst getName] -> lane]} {
        utl::error FLW 10 "lane instance [$inst getName] has no lane number"
    }
    dict set lanes $lane $inst
    place_macro -macro_name [$inst getName] -location $floorplan(lane,$lane) \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
if {[dict size $lanes] != 8} {
    utl::error FLW 11 "found [dict size $lanes] lanes, not 8"
}

# Banks
# A bank belongs to the lane pin that drives its address, with no top cell
# between them, and takes that bank's place in the lane's tile.
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set net [[$inst findITerm {addr_in[0]}] getNet]
    set owner {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[regexp {^bank_([ab])_addr\[0\]$} $name -> bank]} {
                set owner [list [$iterm getInst] $bank]
            }
        }
    }
    if {$owner eq {}} {
        utl::error FLW 12 "bank [$inst getName] is not driven by a lane pin"
    }
    lassign $owner lane_inst bank
    regexp {u_lane([0-7])$} [$lane_inst getName] -> lane
    place_macro -macro_name [$inst getName] -location $floorplan(bank,$lane,$bank) \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr banks
}
if {$banks != 16} {
    utl::error FLW 13 "found $banks banks, not 16"
}

# Bank nets
# Every bank signal pin is wired to its lane pin alone, and the lane pin
# sits where the tile puts it, one jog away from the SRAM pin.
set jogs [dict create]
foreach {port lane_y sram_y jog} [exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/tile.py fan-in] {
    dict set jogs $port [expr {round($jog * $dbu)}]
}
set faults 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $pin eq "clk"} {
            continue
        }
        set net [$iterm getNet]
        set others {}
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend others $other
                }
            }
        }
        if {[llength $others] != 1 || [llength [$net getBTerms]] > 0} {
            incr faults
            continue
        }
        set port [[[lindex $others 0] getMTerm] getName]
        set sram_y [lindex [$iterm getAvgXY] 2]
        set lane_y [lindex [[lindex $others 0] getAvgXY] 2]
        if {![dict exists $jogs $port] || $sram_y - $lane_y != [dict get $jogs $port]} {
            incr faults
        }
    }
}
if {$faults > 0} {
    utl::error FLW 14 "$faults bank pins are not wired straight to their lane pins as the tile puts them"
}
