# Placed top at the slow corner

read_db $::env(TOP_DB)
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_def $::env(TOP_PLACED)/fmap_top.def

# Timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Utilization
report_design_area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]

proc area_um2 {dx dy} {
    global dbu
    return [expr {double($dx) * $dy / $dbu / $dbu}]
}

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Part of the die that holds a cell's centre: below the lowest lanes, above
# the highest, between the lanes of two rows, or elsewhere
proc part_of {x y} {
    global floorplan
    if {$y < [lindex $floorplan(lane_box,6) 1]} {
        return hub
    }
    if {$y > [lindex $floorplan(lane_box,0) 3]} {
        return north
    }
    foreach box $floorplan(row_channels) {
        if {[inside $box $x $y]} {
            return channels
        }
    }
    return elsewhere
}

set row_area 0.0
set row_area_of [dict create hub 0.0 north 0.0 channels 0.0 elsewhere 0.0]
foreach row [$block getRows] {
    set box [$row getBBox]
    set a [area_um2 [$box getDX] [$box getDY]]
    set row_area [expr {$row_area + $a}]
    set part [part_of [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    dict set row_area_of $part [expr {[dict get $row_area_of $part] + $a}]
}

set cell_area_of [dict create hub 0.0 north 0.0 channels 0.0 elsewhere 0.0]
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    set part [part_of $x $y]
    dict set cell_area_of $part [expr {[dict get $cell_area_of $part] \
        + [area_um2 [$master getWidth] [$master getHeight]]}]
    if {[regexp {^\\?(u_[a-z_]+)} [$inst getName] -> unit]} {
        regsub {[0-9]+$} $unit {} unit
        dict incr groups "$unit $part"
    }
}
foreach part {hub north channels elsewhere} {
    set rows [dict get $row_area_of $part]
    set cells [dict get $cell_area_of $part]
    set share [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
    puts [format "utilization %-10s cells %8.1f um2 rows %8.1f um2 %5.1f %%" $part $cells $rows $share]
}

# Where each unit of the top was placed, by its cells' centres
foreach key [lsort [dict keys $groups]] {
    puts [format "placed %-28s %6d cells" $key [dict get $groups $key]]
}

# Channels
# For every macro, the gap to the nearest macro or core edge beside it.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set widest 0.0
foreach inst $macros {
    set a [$inst getBBox]
    foreach side {east north} {
        set gap [expr {$side eq "east" ? [$core xMax] - [$a xMax] : [$core yMax] - [$a yMax]}]
        set other "core edge"
        foreach peer $macros {
            set b [$peer getBBox]
            if {$side eq "east" && [$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]} {
                set d [expr {[$b xMin] - [$a xMax]}]
            } elseif {$side eq "north" && [$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]} {
                set d [expr {[$b yMin] - [$a yMax]}]
            } else {
                continue
            }
            if {$d < $gap} {
                set gap $d
                set other [$peer getName]
            }
        }
        set gap [expr {double($gap) / $dbu}]
        if {$other ne "core edge" && $gap > 0 && $gap > $widest} {
            set widest $gap
        }
        if {$other ne "core edge" && $gap > 0} {
            puts [format "channel %-18s %-5s %-18s %7.3f um" [$inst getName] $side $other $gap]
        }
    }
}
puts [format "channel widest between macros %.3f um" $widest]

# Congestion from a global route
source $::env(TOP_FLOW_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(TOP_PLACED)/congestion.rpt
estimate_parasitics -global_routing
puts "After global route:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
