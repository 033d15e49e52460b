# Wires by class against the tracks of each channel between lane rows

set routes $::env(CHANNEL_ROUTES)
if {$routes ni {global detailed}} {
    utl::error FLW 90 "CHANNEL_ROUTES is $routes, not global or detailed"
}
set path $::env(CHANNEL_DB)
if {![file isfile $path]} {
    utl::error FLW 91 "no database at $path"
}
read_db $path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Routing layers of the top
set levels {}
foreach name [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        utl::error FLW 92 "$name is not a routing layer of the technology"
    }
    lappend levels [$layer getRoutingLevel]
}
lassign $levels lowest highest
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
        set name [$layer getName]
        lappend layers $name
        set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    }
}

# Channels between rows
# Lane i sits in column i mod 2 and row i / 2. Each channel spans its column
# from the core edge, or from the banks of the column to the west, to the
# east edge of the column's banks, and lies between the lanes of two rows.
# Along the channel it passes the side channel, the lanes, the channel
# between lanes and banks, and the gap between two bank stacks.
set lanes [dict create]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    if {[regexp {^u_lane([0-7])$} [$inst getName] -> lane]} {
        set box [$inst getBBox]
        dict set lanes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $lanes] != 8} {
    utl::error FLW 93 "found [dict size $lanes] lanes in $path, not 8"
}

set core [$block getCoreArea]
set west [$core xMin]
set channels {}
foreach column {0 1} side {west east} {
    lassign [dict get $lanes $column] lane_west - lane_east
    set next_west [expr {$column == 0 ? [lindex [dict get $lanes 1] 0] : [$core xMax]}]
    set bank_west $next_west
    set east $lane_east
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] > $lane_west && [$box xMin] < $next_west} {
            set bank_west [expr {min($bank_west, [$box xMin])}]
            set east [expr {max($east, [$box xMax])}]
        }
    }
    set sections [list [list side $west $lane_west] [list lane $lane_west $lane_east] \
        [list lane-bank $lane_east $bank_west] [list banks $bank_west $east]]
    for {set row 0} {$row < 3} {incr row} {
        set above [dict get $lanes [expr {2 * $row + $column}]]
        set below [dict get $lanes [expr {2 * $row + 2 + $column}]]
        lappend channels [list "rows $row-[expr {$row + 1}] $side" $west [lindex $below 3] $east [lindex $above 1] $sections]
    }
    set west $east
}

# Classes of nets
# A lane pin gives the class of its net. A net without one takes the class
# of the lane pins that its group reaches through buffers and inverters,
# failing those of its ports, and failing those of the units whose cells it
# reaches (the crossbar's muxes stand beside the lanes, so their outputs run
# to the hub's registers in chains of their own).
proc name_class {name} {
    switch -regexp -- $name {
        {^(in_|s_axis|u_slice)} {return ingress}
        {^(eg_|trib|u_xbar)} {return egress}
        {^(ring_(in|out)_|u_ring_head)} {return ring}
        {^bank_[ab]_} {return bank}
        {^(cal_|sf_sync|u_calendar)} {return calendar}
        {_clk$} {return clock}
        default {return other}
    }
}

proc group_of {name} {
    while {$::parent($name) ne $name} {
        set name $::parent($name)
    }
    return $name
}

set repeater [dict create]
foreach net [$block getNets] {
    set parent([$net getName]) [$net getName]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![dict exists $repeater [$master getName]]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT {incr inputs}
                OUTPUT {incr outputs}
                default {incr inputs 2}
            }
        }
        dict set repeater [$master getName] [expr {$inputs == 1 && $outputs == 1}]
    }
    if {![dict get $repeater [$master getName]]} {
        continue
    }
    set ends {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend ends [group_of [[$iterm getNet] getName]]
        }
    }
    if {[llength $ends] == 2} {
        set parent([lindex $ends 0]) [lindex $ends 1]
    }
}

foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set group [group_of [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "fmap_lane" && [regexp {^u_lane([0-7])$} [$inst getName] -> lane]} {
            lappend lane_pins($group) [list [name_class [[$iterm getMTerm] getName]] $lane]
        } elseif {[regexp {^\\?(u_[a-z_]+)} [$inst getName] -> unit] && [name_class $unit] ne "other"} {
            lappend unit_pins($group) [name_class $unit]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend port_pins($group) [name_class [$bterm getName]]
    }
}

proc net_class {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return [list clock -]
    }
    set group [group_of [$net getName]]
    if {[info exists ::lane_pins($group)]} {
        set counts [dict create]
        foreach pin $::lane_pins($group) {
            dict incr counts [lindex $pin 0]
        }
        set class [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        set served {}
        foreach pin $::lane_pins($group) {
            if {[lindex $pin 0] eq $class} {
                lappend served [lindex $pin 1]
            }
        }
        return [list $class [join [lsort -unique -integer $served] ,]]
    }
    foreach pins {port_pins unit_pins} {
        if {[info exists ::${pins}($group)]} {
            set class [lindex [set ::${pins}($group)] 0]
            return [list $class -]
        }
    }
    return [list other -]
}

# Wire in the channels
# A guide or a wire shape counts as its centre line: from the middle of its
# first gcell to the middle of its last, or from end to end less half the
# width. Guides and shapes no longer than they are wide are vias and pins.
proc add_shape {net layer x0 y0 x1 y1} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$dx > $dy} {
        set direction h
        set at [expr {($y0 + $y1) / 2}]
        set low [expr {$x0 + $dy / 2}]
        set high [expr {$x1 - $dy / 2}]
    } elseif {$dy > $dx} {
        set direction v
        set at [expr {($x0 + $x1) / 2}]
        set low [expr {$y0 + $dx / 2}]
        set high [expr {$y1 - $dx / 2}]
    } else {
        return
    }
    foreach channel $::channels {
        lassign $channel name cx0 cy0 cx1 cy1
        if {$direction eq "h"} {
            lassign [list $cy0 $cy1 $cx0 $cx1] across_low across_high along_low along_high
        } else {
            lassign [list $cx0 $cx1 $cy0 $cy1] across_low across_high along_low along_high
        }
        if {$at < $across_low || $at > $across_high} {
            continue
        }
        set a [expr {max($low, $along_low)}]
        set b [expr {min($high, $along_high)}]
        if {$b <= $a} {
            continue
        }
        incr ::wire_length($name|$net|$layer|$direction) [expr {$b - $a}]
        set ::present($name|$net) 1
        if {($direction eq "h") == $::horizontal($layer)} {
            lappend ::segments($name|$layer) [list $at $a $b $net]
        }
    }
}

proc route_layer {layer net} {
    set name [$layer getName]
    if {[info exists ::horizontal($name)]} {
        return $name
    }
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $::lowest} {
        return {}
    }
    utl::error FLW 94 "net [$net getName] has a route on $name, outside $::layers"
}

set counted 0
if {$routes eq "global"} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set guides [$net getGuides]
        if {[llength $guides] > 0} {
            incr counted
        }
        foreach guide $guides {
            set layer [route_layer [$guide getLayer] $net]
            if {$layer eq ""} {
                continue
            }
            set box [$guide getBox]
            add_shape [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
} else {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        incr counted
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [route_layer [$shape getTechLayer] $net]
            if {$layer eq ""} {
                continue
            }
            add_shape [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
if {$counted == 0} {
    utl::error FLW 95 "$path holds no [expr {$routes eq "global" ? "route guides" : "routed wires"}]"
}
puts "Channels: $counted nets with $routes routes in $path"

# Shapes that take tracks
# The power grid's straps and vias, the macros' obstructions and routing
# blockages, each kept on its layer if it comes near a channel.
proc keep_blocker {kind layer x0 y0 x1 y1} {
    if {$layer eq "NULL" || ![info exists ::horizontal([$layer getName])]} {
        return
    }
    foreach channel $::channels {
        lassign $channel name cx0 cy0 cx1 cy1
        if {$x1 >= $cx0 - 1000 && $x0 <= $cx1 + 1000 && $y1 >= $cy0 - 1000 && $y0 <= $cy1 + 1000} {
            lappend ::blockers([$layer getName]) [list $kind $x0 $y0 $x1 $y1]
            return
        }
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach box [$sbox getViaBoxes] {
                    keep_blocker strap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            } else {
                keep_blocker strap [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}
foreach inst $macros {
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
        set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        $transform apply $rect
        keep_blocker macro [$obstruction getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    keep_blocker macro [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Union of intervals, as disjoint intervals
proc merged {intervals} {
    set union {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval a b
        if {[llength $union] > 0 && $a <= [lindex $union end 1]} {
            lset union end 1 [expr {max($b, [lindex $union end 1])}]
        } else {
            lappend union [list $a $b]
        }
    }
    return $union
}

proc total_length {intervals} {
    set total 0
    foreach interval $intervals {
        incr total [expr {[lindex $interval 1] - [lindex $interval 0]}]
    }
    return $total
}

# Intervals covering each of a rising list of points
proc coverage {intervals points} {
    set starts [lsort -integer [lmap interval $intervals {lindex $interval 0}]]
    set ends [lsort -integer [lmap interval $intervals {lindex $interval 1}]]
    set started 0
    set ended 0
    set counts {}
    foreach point $points {
        while {$started < [llength $starts] && [lindex $starts $started] <= $point} {
            incr started
        }
        while {$ended < [llength $ends] && [lindex $ends $ended] < $point} {
            incr ended
        }
        lappend counts [expr {$started - $ended}]
    }
    return $counts
}

# Wires, free tracks and place of the cut with the largest share of them
# A cut with no free track is passed over: only a guide reaches there, from
# a gcell that a macro edge crosses.
proc densest {points demands frees} {
    set peak [list 0 0 -1.0 [lindex $points 0]]
    foreach point $points demand $demands free $frees {
        if {$free > 0 && double($demand) / $free > [lindex $peak 2]} {
            set peak [list $demand $free [expr {double($demand) / $free}] $point]
        }
    }
    return [list [lindex $peak 0] [lindex $peak 1] [lindex $peak 3]]
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Tracks and their use
# A track is lost where a blocking shape lies closer to its centre than the
# layer's spacing plus half its width. Each part of a channel gives its free
# tracks and the wires that it carries, on average and at its densest cut
# across the layer's direction. Cuts keep 0.3 um from the ends of a part,
# since a guide ends in the middle of a gcell (0.57 um) that may reach
# into a macro.
set out [open $::env(CHANNEL_OUT) w]
puts $out [join [list run $path $routes] \t]

foreach channel $channels {
    lassign $channel name cx0 cy0 cx1 cy1 sections
    puts $out [join [list channel $name [um $cx0] [um $cy0] [um $cx1] [um $cy1]] \t]

    foreach layer $layers {
        set tech_layer [$tech findLayer $layer]
        set grid [$block findTrackGrid $tech_layer]
        if {$grid eq "NULL"} {
            utl::error FLW 96 "$layer has no tracks in $path"
        }
        set halo [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
        set patterns {}
        if {$horizontal($layer)} {
            lassign [list $cy0 $cy1 $cx0 $cx1] across_low across_high along_low along_high
            for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
                lappend patterns [$grid getGridPatternY $index]
            }
        } else {
            lassign [list $cx0 $cx1 $cy0 $cy1] across_low across_high along_low along_high
            for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
                lappend patterns [$grid getGridPatternX $index]
            }
        }
        set positions {}
        foreach pattern $patterns {
            lassign $pattern origin count step
            set first [expr {max(0, ($across_low - $origin + $step - 1) / $step)}]
            for {set index $first} {$index < $count} {incr index} {
                set position [expr {$origin + $index * $step}]
                if {$position > $across_high} {
                    break
                }
                lappend positions $position
            }
        }
        if {[llength $positions] == 0} {
            utl::error FLW 97 "$layer has no tracks in channel $name"
        }

        # Blocking shapes in bins of 1 um across the channel
        array unset bins
        if {[info exists blockers($layer)]} {
            foreach blocker $blockers($layer) {
                lassign $blocker kind x0 y0 x1 y1
                if {$horizontal($layer)} {
                    lassign [list $y0 $y1 $x0 $x1] a0 a1 l0 l1
                } else {
                    lassign [list $x0 $x1 $y0 $y1] a0 a1 l0 l1
                }
                set l0 [expr {max($l0 - $halo, $along_low)}]
                set l1 [expr {min($l1 + $halo, $along_high)}]
                if {$l1 <= $l0} {
                    continue
                }
                for {set bin [expr {($a0 - $halo) / 1000}]} {$bin <= ($a1 + $halo) / 1000} {incr bin} {
                    lappend bins($bin) [list $kind [expr {$a0 - $halo}] [expr {$a1 + $halo}] $l0 $l1]
                }
            }
        }

        # Lost stretches of every track, all and by the power grid alone
        set strap_length 0
        set lost {}
        foreach position $positions {
            set all {}
            set straps {}
            if {[info exists bins([expr {$position / 1000}])]} {
                foreach blocker $bins([expr {$position / 1000}]) {
                    lassign $blocker kind a0 a1 l0 l1
                    if {$position > $a0 && $position < $a1} {
                        lappend all [list $l0 $l1]
                        if {$kind eq "strap"} {
                            lappend straps [list $l0 $l1]
                        }
                    }
                }
            }
            incr strap_length [total_length [merged $straps]]
            foreach interval [merged $all] {
                lappend lost [list $position {*}$interval]
            }
        }
        set lost_length 0
        foreach interval $lost {
            incr lost_length [expr {[lindex $interval 2] - [lindex $interval 1]}]
        }
        set along [expr {double($along_high - $along_low)}]
        set tracks [llength $positions]
        set free_length [expr {$tracks * $along - $lost_length}]

        set length 0
        set wrong 0
        foreach key [array names wire_length "$name|*|$layer|*"] {
            if {([string index $key end] eq "h") == $horizontal($layer)} {
                incr length $wire_length($key)
            } else {
                incr wrong $wire_length($key)
            }
        }
        puts $out [join [list tracks $name $layer [expr {$horizontal($layer) ? "h" : "v"}] $tracks \
            [format %.1f [expr {$strap_length / $along}]] \
            [format %.1f [expr {($lost_length - $strap_length) / $along}]] \
            [format %.1f [expr {$free_length / $along}]] [um $free_length] [um $length] [um $wrong]] \t]

        # Parts of the channel
        set wires [expr {[info exists segments($name|$layer)] ? $segments($name|$layer) : {}}]
        foreach section $sections {
            lassign $section part low high
            if {$high <= $low} {
                continue
            }
            if {$horizontal($layer)} {
                set part_tracks $tracks
                set part_lost [lmap interval $lost {
                    set a [expr {max([lindex $interval 1], $low)}]
                    set b [expr {min([lindex $interval 2], $high)}]
                    expr {$b > $a ? [list $a $b] : [continue]}
                }]
                set part_wires [lmap segment $wires {
                    set a [expr {max([lindex $segment 1], $low)}]
                    set b [expr {min([lindex $segment 2], $high)}]
                    expr {$b > $a ? [list $a $b] : [continue]}
                }]
                set span [expr {$high - $low}]
                set cut_low $low
                set cut_high $high
            } else {
                set part_tracks 0
                foreach position $positions {
                    if {$position >= $low && $position < $high} {
                        incr part_tracks
                    }
                }
                set part_lost [lmap interval $lost {
                    expr {[lindex $interval 0] >= $low && [lindex $interval 0] < $high ? [lrange $interval 1 2] : [continue]}
                }]
                set part_wires [lmap segment $wires {
                    expr {[lindex $segment 0] >= $low && [lindex $segment 0] < $high ? [lrange $segment 1 2] : [continue]}
                }]
                set span $along
                set cut_low $along_low
                set cut_high $along_high
            }
            set part_free [expr {$part_tracks * $span - [total_length $part_lost]}]
            set part_length [total_length $part_wires]

            set points {}
            for {set point [expr {$cut_low + 300}]} {$point <= $cut_high - 300} {incr point 500} {
                lappend points $point
            }
            if {[llength $points] == 0} {
                lappend points [expr {($cut_low + $cut_high) / 2}]
            }
            set demands [coverage $part_wires $points]
            set frees [lmap taken [coverage $part_lost $points] {expr {$part_tracks - $taken}}]
            set direction [expr {$horizontal($layer) ? "horizontal" : "vertical"}]
            if {![info exists summed($part|$direction)]} {
                set summed($part|$direction) [list $points 0 0.0 0.0 [lrepeat [llength $points] 0] [lrepeat [llength $points] 0]]
            }
            lassign $summed($part|$direction) - sum_tracks sum_free sum_length sum_demands sum_frees
            set summed($part|$direction) [list $points [expr {$sum_tracks + $part_tracks}] \
                [expr {$sum_free + double($part_free) / $span}] [expr {$sum_length + $part_length}] \
                [lmap a $sum_demands b $demands {expr {$a + $b}}] [lmap a $sum_frees b $frees {expr {$a + $b}}]]
            lassign [densest $points $demands $frees] demand free point
            puts $out [join [list part $name $layer $part [um $low] [um $high] $part_tracks \
                [format %.1f [expr {double($part_free) / $span}]] [um $part_free] [um $part_length] \
                $demand $free [um $point]] \t]
        }
    }

    # Both directions, their layers taken together
    foreach section $sections {
        lassign $section part low high
        foreach direction {horizontal vertical} {
            if {![info exists summed($part|$direction)]} {
                continue
            }
            lassign $summed($part|$direction) points sum_tracks sum_free sum_length sum_demands sum_frees
            set span [expr {$direction eq "horizontal" ? $high - $low : $cy1 - $cy0}]
            lassign [densest $points $sum_demands $sum_frees] demand free point
            puts $out [join [list part $name $direction $part [um $low] [um $high] $sum_tracks \
                [format %.1f $sum_free] [um [expr {$sum_free * $span}]] [um $sum_length] \
                $demand $free [um $point]] \t]

            # Classes of the wires at the densest cut
            set by_class [dict create]
            foreach layer $layers {
                if {$horizontal($layer) != ($direction eq "horizontal") || ![info exists segments($name|$layer)]} {
                    continue
                }
                foreach segment $segments($name|$layer) {
                    lassign $segment at a b net_name
                    if {$a > $point || $b < $point} {
                        continue
                    }
                    if {$direction eq "vertical" && ($at < $low || $at >= $high)} {
                        continue
                    }
                    dict incr by_class [join [net_class [$block findNet $net_name]] \t]
                }
            }
            dict for {class wires} $by_class {
                puts $out [join [list cut $name $direction $part $class $wires] \t]
            }
        }
    }
    array unset summed

    # Nets by class and direction
    # A net runs along the channel when it has more east-west wire in the
    # box than north-south. A wire with a repeater in the channel is two
    # nets but one signal.
    set counts [dict create]
    foreach key [array names present "$name|*"] {
        set net_name [lindex [split $key |] 1]
        set net [$block findNet $net_name]
        lassign [net_class $net] class served
        set along_length 0
        set across_length 0
        foreach layer $layers {
            foreach direction {h v} {
                if {[info exists wire_length($name|$net_name|$layer|$direction)]} {
                    set value $wire_length($name|$net_name|$layer|$direction)
                    dict incr counts "$class|$served|$layer|$direction" $value
                    if {$direction eq "h"} {
                        incr along_length $value
                    } else {
                        incr across_length $value
                    }
                }
            }
        }
        dict incr counts "$class|$served|[expr {$along_length > $across_length ? "along" : "across"}]"
        dict set counts "$class|$served|signal|[group_of $net_name]" 1
    }
    set total 0
    foreach class [lsort -unique [lmap key [dict keys $counts] {join [lrange [split $key |] 0 1] |}]] {
        lassign [split $class |] class_name served
        set along_nets [expr {[dict exists $counts "$class|along"] ? [dict get $counts "$class|along"] : 0}]
        set across_nets [expr {[dict exists $counts "$class|across"] ? [dict get $counts "$class|across"] : 0}]
        set signals [llength [dict keys $counts "$class|signal|*"]]
        incr total [expr {$along_nets + $across_nets}]
        puts $out [join [list nets $name $class_name $served $along_nets $across_nets $signals] \t]
        foreach layer $layers {
            set lengths {}
            foreach direction {h v} {
                set value [expr {[dict exists $counts "$class|$layer|$direction"] ? [dict get $counts "$class|$layer|$direction"] : 0}]
                lappend lengths [um $value]
            }
            puts $out [join [list length $name $class_name $served $layer {*}$lengths] \t]
        }
    }
    puts [format "Channel %-14s %5d nets" $name $total]
}
close $out
