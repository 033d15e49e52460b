# Supply checks after the grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# M7 wire boxes of a supply net
proc m7_boxes {net_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Feed points of the IR analysis
# Each point that the sign-off configuration reads must lie on an M7 strap
# of its own net, or the drop would be taken from a point off the grid.
set toml [file join $::env(TOP_FLOW_DIR) feed_points.toml]
set file [open $toml]
set text [read $file]
close $file
set missing 0
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text -> points]} {
        utl::error FLW 30 "$toml has no sources for $net"
    }
    set boxes [m7_boxes $net]
    set count 0
    foreach {- x y} [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $points] {
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set found 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set found 1
                break
            }
        }
        if {!$found} {
            incr missing
            if {$missing <= 5} {
                puts "feed point ($x, $y) of $net is on no M7 strap of $net"
            }
        }
        incr count
    }
    if {$count == 0} {
        utl::error FLW 31 "$toml lists no feed points for $net"
    }
    puts "Feed points on $net: $count"
}
if {$missing > 0} {
    utl::error FLW 32 "$missing feed points miss their straps: rerun floorplan.py feed-points"
}
