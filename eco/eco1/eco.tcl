# ECO 1 on release 1.2's routed top: the patch's cells and reconnections
# The patch comes from the netlist comparison (netlist_patch.py). Every
# cell of the release keeps its place and every net its wires, but for the
# nets whose pins the patch changes, which are routed again. Filler cells
# are taken out only around the new cells' places.
source $::env(TOP_FLOW_DIR)/../common/timing_session.tcl
source $::env(TOP_FLOW_DIR)/fastroute.tcl
source $::env(TOP_FLOW_DIR)/eco_buffers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_fail {message} {
    utl::error FLW 130 "ECO 1: $message"
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType SIGNAL
    }
    return $net
}

# Patch edits
set ::added {}
set ::reconnected {}
proc eco_patch_cell {name master connections} {
    set block [ord::get_db_block]
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        eco_fail "no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        eco_fail "$name is already in the layout"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            eco_fail "$master has no pin $pin"
        }
        if {[string match eco1_net_* $net_name] == 0 && [$block findNet $net_name] eq "NULL"} {
            eco_fail "$name/$pin: net $net_name is not in the layout"
        }
        $iterm connect [eco_net $net_name]
    }
    lappend ::added $inst
}

proc eco_patch_reconnect {inst_name pin old new} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $old} {
        eco_fail "$inst_name/$pin is not on $old"
    }
    if {[string match eco1_net_* $new] == 0 && [[ord::get_db_block] findNet $new] eq "NULL"} {
        eco_fail "$inst_name/$pin: net $new is not in the layout"
    }
    $iterm disconnect
    $iterm connect [eco_net $new]
    dict set ::eco_nets $old 1
    dict set ::eco_nets $new 1
    lappend ::reconnected [list $inst_name $pin $old $new]
}

proc eco_patch_expect {cells reconnects removed} {
    set ::expected [list $cells $reconnects $removed]
}

# Drives nothing but the pins of one net that has no loads left
proc eco_dead {inst} {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    set master [[$inst getMaster] getName]
    foreach pattern {DFF* SDF* DLL* DHL* ICG* ASYNC* TIE*} {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

global_route -start_incremental
source $::env(ECO_PATCH)
if {[llength $::added] != [lindex $::expected 0] || [llength $::reconnected] != [lindex $::expected 1]} {
    eco_fail "the patch made [llength $::added] cells and [llength $::reconnected] reconnections"
}

# Sweep
# Starting from the nets that lost a pin, every cell left without a load
# goes, and then the cells that fed only it.
set ::removed {}
set work [dict keys $::eco_nets]
while {[llength $work] > 0} {
    set name [lindex $work 0]
    set work [lrange $work 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![eco_dead $inst]} {
            continue
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [[$input getNet] getName]
            }
        }
        lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                dict set ::eco_nets [[$other getNet] getName] 1
            }
        }
        odb::dbInst_destroy $inst
        lappend work {*}$inputs
        break
    }
}
foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset ::eco_nets $name
    }
}
foreach item $::removed {
    puts "ECO 1 swept [lindex $item 0] ([lindex $item 1])"
}
if {[llength $::removed] != [lindex $::expected 2]} {
    eco_fail "the sweep removed [llength $::removed] cells, the plan [lindex $::expected 2]"
}

# Places
# Each new cell goes to the middle of its loads, once they all have a place,
# so that a cone is placed from its register back.
proc eco_loads_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} {
                continue
            }
            set peer [$other getInst]
            if {![$peer isPlaced]} {
                return {}
            }
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set unplaced $::added
while {[llength $unplaced] > 0} {
    set next {}
    foreach inst $unplaced {
        set centre [eco_loads_centre $inst]
        if {[llength $centre] == 0} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set ::planned_place [$inst getName] $centre
    }
    if {[llength $next] == [llength $unplaced]} {
        eco_fail "[llength $next] new cells have loads without a place"
    }
    set unplaced $next
}

# Filler cells within a few rows of each new cell make room for it.
set window_x [expr {2 * $dbu}]
set window_y [expr {round(0.6 * $dbu)}]
set boxes {}
foreach inst $::added {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
}
set fillers {}
foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} {
        continue
    }
    lassign [$other getLocation] x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend fillers $other
            break
        }
    }
}
foreach other $fillers {
    odb::dbInst_destroy $other
}
puts "ECO 1: [llength $fillers] filler cells taken out around the new cells"

# Legalization with every release cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moves {}
foreach inst $::added {
    lassign [dict get $::planned_place [$inst getName]] px py
    lassign [$inst getLocation] x y
    lappend moves [format %.1f [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]
}
puts "ECO 1: new cells placed, moved by legalization (um): [lsort -real $moves]"

# Inputs from buffered nets
# A reused net of the release may be one copy in a buffer tree that spans
# the block. Each new input takes the copy with a pin nearest to it.
proc eco_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc eco_copies {net} {
    set root $net
    while 1 {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set root [$input getNet]
    }
    set copies {}
    set work [list $root]
    while {[llength $work] > 0} {
        set current [lindex $work 0]
        set work [lrange $work 1 end]
        lappend copies $current
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [eco_is_buffer $inst]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend work [$output getNet]
                }
            }
        }
    }
    return $copies
}

proc eco_distance {net inst} {
    lassign [$inst getLocation] x y
    set best {}
    foreach iterm [$net getITerms] {
        set peer [$iterm getInst]
        if {$peer eq $inst || ![$peer isPlaced]} {
            continue
        }
        lassign [$peer getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set moved_inputs 0
foreach inst $::added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco1_net_* [$net getName]]} {
            continue
        }
        set best $net
        set best_distance [eco_distance $net $inst]
        foreach copy [eco_copies $net] {
            set distance [eco_distance $copy $inst]
            if {$distance ne {} && ($best_distance eq {} || $distance < $best_distance)} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_inputs
        }
    }
}
foreach inst $::added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set ::eco_nets [[$iterm getNet] getName] 1
        }
    }
}
puts "ECO 1: $moved_inputs inputs of new cells moved to a nearer copy of their net"

# Routing of the changed nets
set cleared [eco_clear_wires]
puts "ECO 1: [llength $::added] cells added, [llength $::removed] removed, [llength $::reconnected] pins reconnected, [dict size $::eco_nets] nets changed, $cleared with wires cleared"
set listing [open $::env(TOP_REPORTS)/changes.txt w]
foreach inst $::added {
    puts $listing "cell [$inst getName]"
}
foreach item $::reconnected {
    puts $listing "register [lindex $item 0]"
}
foreach name [lsort [dict keys $::eco_nets]] {
    puts $listing "net $name"
}
close $listing
eco_finish eco1
