# ECO plan: the pins over the slew target on the routed top's extracted wires
# The slew repair after global routing aims at 80% of the limit, but a few
# nets come out of the detailed router far longer than their global routes:
# on layout 14 the ring hop from lane 5 into lane 6 ran 280 um where its
# global route took 76 um, round the crowded channel between rows 2 and 3,
# and 19 pins read up to 698 ps at sign-off against 320 ps; on layout 15 it
# was lane 6's ingress wires, up to 327 um for 58 um. Each such net gets
# buffers along the route that the router took, and the plan is written as
# commands for the ECO steps, which apply them before routing again.
source $::env(TOP_FLOW_DIR)/../common/timing_session.tcl
source $::env(TOP_FLOW_DIR)/slew_repair.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins over 95% of their own limit on the sign-off's parasitics
# (scripts/extract_spef.tcl): 304 ps for the cells (320 ps) and 302 ps for the
# lanes' inputs (318.1 ps in the lane's view). The 5% is for the routes
# that the ECO's own routing changes after its plan.
read_spef $::env(TOP_ECO_SPEF)
set_max_transition 304 [current_design]
set violators [slew_violators]
set_max_transition 302 [current_design]
foreach pin [slew_violators] {
    if {[regexp {^u_lane[0-7]/} $pin]} {
        lappend violators $pin
    }
}
set violators [lsort -unique $violators]
puts "ECO plan: [llength $violators] pins over 95% of their limit on the extracted wires"
if {[llength $violators] > 160} {
    utl::error FLW 80 "[llength $violators] pins over the slew target, too many for an ECO; the layout needs another look"
}

# The point of a routed wire farthest from both ends, in um: the middle of
# a detour, where one buffer halves it
proc wire_apex {net from to} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    set best -1
    set apex {}
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::dbu}]
        set near [expr {min(abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]), \
                            abs($x - [lindex $to 0]) + abs($y - [lindex $to 1]))}]
        if {$near > $best} {
            set best $near
            set apex [list $x $y]
        }
    }
    return $apex
}

# A place inside a lane or a bank moves to the nearest point 1 um outside
# it, since legalization would otherwise push the buffer out to wherever a
# row has room.
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}
proc outside_blocks {location} {
    lassign $location x y
    foreach box $::blocks {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves [list [list [expr {$x - $x0 + 1.0}] [expr {$x0 - 1.0}] $y] \
                        [list [expr {$x1 - $x + 1.0}] [expr {$x1 + 1.0}] $y] \
                        [list [expr {$y - $y0 + 1.0}] $x [expr {$y0 - 1.0}]] \
                        [list [expr {$y1 - $y + 1.0}] $x [expr {$y1 + 1.0}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    return [list $x $y]
}

# Late loads by net; a slow output pin is sized up if it is a buffer's, or
# gets a buffer at its pin if it is a lane's
set plan [open $::env(TOP_ECO_PLAN) w]
set loads_by_net {}
foreach pin $violators {
    set pin_object [get_pins $pin]
    set net [get_full_name [get_nets -of_objects $pin_object]]
    if {[get_property $pin_object direction] ne "output"} {
        dict lappend loads_by_net $net $pin
        continue
    }
    set inst [get_property $pin_object instance]
    set master [get_property [get_property $inst liberty_cell] name]
    if {[regexp {^BUFx(\d+)f?(_ASAP7_75t_\w+)$} $master -> size tail] && $size < 16} {
        puts $plan [list eco_resize [get_full_name $inst] BUFx16f$tail]
    } elseif {[driven_by_block $pin_object]} {
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        dict set loads_by_net $net [lmap load $loads {get_full_name $load}]
    }
}

# Late loads in clusters
# A net whose late loads lie far apart (a broadcast down a column) gets one
# chain of buffers for each cluster of loads within 60 um of one another.
# Taken as one, the loads' centroid lay near the driver and the route to
# them looked like a detour, and one buffer at its apex sent the wire up
# the column and back (slew_net135391 on layout 18, 572 um routed).
proc clusters {loads} {
    set groups {}
    foreach load $loads {
        set location [pin_location $load]
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                lassign [lindex $member 1] x y
                if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) <= 60.0} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend joined {*}$group
            } else {
                lappend rest $group
            }
        }
        lappend rest [concat $joined [list [list $load $location]]]
        set groups $rest
    }
    return $groups
}

# Points at most 120 um apart along a path of points, from its far end back
# towards its start; a BUFx12f drove 207 um and four loads over the limit
# (layout 18).
set spacing 120.0
proc stops_along {path count} {
    set lengths {}
    set total 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set stops {}
    for {set index $count} {$index >= 1} {incr index -1} {
        set at [expr {$total * $index / ($count + 1.0)}]
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] length $lengths {
            if {$at <= $length || $b eq [lindex $path end]} {
                set share [expr {$length > 0 ? min(1.0, $at / $length) : 0.0}]
                lappend stops [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
                                    [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
                break
            }
            set at [expr {$at - $length}]
        }
    }
    return $stops
}

# Buffers planned at one spot crowd a narrow channel, and legalization then
# pushes the later ones far away (one of eight buffers planned at (12, 80)
# in the west edge channel came to rest at (7, 232) on layout 18). Each new
# place keeps 3 um from the others, stepping along the channel.
set used {}
proc free_spot {location} {
    lassign $location x y
    for {set step 0} {$step < 40} {incr step} {
        set offset [expr {3.0 * (($step + 1) / 2) * ($step % 2 ? 1 : -1)}]
        set candidate [outside_blocks [list $x [expr {$y + $offset}]]]
        set clear 1
        foreach spot $::used {
            if {abs([lindex $spot 0] - [lindex $candidate 0]) < 3.0 && abs([lindex $spot 1] - [lindex $candidate 1]) < 3.0} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend ::used $candidate
            return $candidate
        }
    }
    lappend ::used [list $x $y]
    return [list $x $y]
}

# A chain for each cluster: at the middle of the route where the route is
# a detour, from a lane's own output pin where a lane drives the net, and
# otherwise along the way from the driver, with a stop each 120 um. The
# plan lists a chain's buffers from the loads back to the driver.
dict for {net loads} $loads_by_net {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set from [pin_location [get_full_name $driver]]
    set groups [clusters $loads]
    set wire [[$block findNet $net] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([odb::dbWire_getLength $wire]) / $dbu}]
    foreach group $groups {
        set pins [lmap member $group {lindex $member 0}]
        set xs [lmap member $group {lindex $member 1 0}]
        set ys [lmap member $group {lindex $member 1 1}]
        set to [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set span [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
        if {[llength $groups] == 1 && $length > 2.0 * $span + 20.0} {
            set path [list $from [wire_apex [$block findNet $net] $from $to] $to]
            set kind detour
        } else {
            set path [list $from $to]
            set kind [expr {[driven_by_block $driver] ? "lane output" : "direct"}]
        }
        set travel 0.0
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
            set travel [expr {$travel + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        }
        set count [expr {int(ceil($travel / $spacing)) - 1}]
        if {$kind eq "lane output"} {
            set stops [concat [stops_along $path $count] [list $from]]
        } else {
            set stops [stops_along $path [expr {max(1, $count)}]]
        }
        set stops [lmap stop $stops {free_spot [outside_blocks $stop]}]
        puts $plan [list eco_chain $net $pins {*}$stops]
        puts [format "ECO plan: %s, %d late loads, %.0f um routed for %.0f um, %s, %d buffers from %s" \
            $net [llength $pins] $length $span $kind [llength $stops] [join [lmap stop $stops {format "(%.1f %.1f)" {*}$stop}] " "]]
    }
}
close $plan
