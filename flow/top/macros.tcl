# Lane tiles, banks and keep-outs of the top

array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]
set block [ord::get_db_block]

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

# Every bank pin must face the lane pin on its net, on the same M4 track.
set misaligned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"
            || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set y [lindex [$iterm getAvgXY] 2]
        foreach other [$net getITerms] {
            if {[[$other getInst] getMaster] ne [[lindex [dict values $lanes] 0] getMaster]} {
                continue
            }
            if {[lindex [$other getAvgXY] 2] != $y} {
                incr misaligned
            }
        }
    }
}
if {$misaligned > 0} {
    utl::error FLW 14 "$misaligned bank pins do not face their lane pins"
}

# Keep-outs
# The narrow channels beside the tiles and the bank columns take wires
# only. The channels between rows are kept from the placer, so that only
# repeaters that the repair steps add will go there.
foreach box $floorplan(vertical_channels) {
    create_blockage -region $box
}
foreach box $floorplan(row_channels) {
    create_blockage -region $box -soft
}
