# Slew repair by buffers of our own, for the step after global routing
# The flow's repair_design on the global routes had not finished its first
# pass after 15 minutes on this top, so each pin over its slew limit gets a
# buffer of its own: loads in groups of up to eight, nearest first along
# the row, each group with a BUFx12f at its centre (halfway along the wire
# when there is one group, and at the pin of a lane that drives it), and a
# BUFx16f for a buffer that its own load slows; a buffer that drives late
# loads becomes a BUFx12f before its loads are grouped. One buffer for all of a
# wide net's late loads had left them as slow as before. Pins of the clock
# network are left to the clock trees: a buffer there moves the clock (a
# bank's clock pin, buffered for slew, put its write data 90 ps short of
# hold).

# Pins over their slew limit, clock network aside
proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
            if {[string first / $pin] < 0} {
                continue
            }
            if {[llength [get_property [get_pins $pin] clocks]] > 0} {
                continue
            }
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Where a pin is, in um: the pin's own shapes, else its cell's centre
proc pin_location {pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin_object [get_pins $pin]
    set inst [$block findInst [get_full_name [get_property $pin_object instance]]]
    set iterm [$inst findITerm [get_property $pin_object lib_pin_name]]
    if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A lane's own output cannot be made stronger, so its buffer stands at its
# pin rather than halfway.
proc driven_by_block {driver} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_property $driver instance]]]
    return [[$inst getMaster] isBlock]
}

# Buffers for the pins given; returns the names of the cells added or
# resized.
proc buffer_slow_pins {violators} {
    set touched {}
    set loads_by_net {}
    foreach pin $violators {
        set pin_object [get_pins $pin]
        set net [get_nets -of_objects $pin_object]
        if {[get_property $pin_object direction] eq "output"} {
            set inst [get_property $pin_object instance]
            set master [get_property [get_property $inst liberty_cell] name]
            if {[regexp {^(BUFx)(\d+)f?(_ASAP7_75t_\w+)$} $master -> head size tail] && $size < 16} {
                replace_cell $inst "BUFx16f$tail"
                lappend touched [get_full_name $inst]
            }
            continue
        }
        dict lappend loads_by_net [get_full_name $net] $pin
    }
    dict for {net loads} $loads_by_net {
        set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        # A buffer that drives late loads is made a BUFx12f first, kept
        # cells too (most late loads at 80% of the limit hung on the
        # egress's BUFx4 repeaters); its loads are grouped only if that
        # does not do.
        set driver_cell [get_property $driver instance]
        set driver_master [get_property [get_property $driver_cell liberty_cell] name]
        if {[regexp {^BUFx(\d+)f?(_ASAP7_75t_\w+)$} $driver_master -> size tail] && $size < 12} {
            set inst [[ord::get_db_block] findInst [get_full_name $driver_cell]]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell $driver_cell "BUFx12f$tail"
            $inst setDoNotTouch $kept
            lappend touched [get_full_name $driver_cell]
            continue
        }
        lassign [pin_location [get_full_name $driver]] x0 y0
        set placed {}
        foreach load $loads {
            lappend placed [list {*}[pin_location $load] $load]
        }
        set placed [lsort -real -index 1 [lsort -real -index 0 $placed]]
        set groups [expr {([llength $placed] + 7) / 8}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $placed [expr {$group * 8}] [expr {$group * 8 + 7}]]
            set xs [lmap member $members {lindex $member 0}]
            set ys [lmap member $members {lindex $member 1}]
            set group_loads [lmap member $members {lindex $member 2}]
            set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            if {$groups == 1 && [driven_by_block $driver]} {
                set cx $x0
                set cy $y0
            } elseif {$groups == 1} {
                set cx [expr {($x0 + $cx) / 2}]
                set cy [expr {($y0 + $cy) / 2}]
            }
            # Kept repeaters stay kept; they are only let go for the insertion.
            set kept {}
            foreach load $group_loads {
                set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_pins $load] instance]]]
                if {[$inst isDoNotTouch]} {
                    $inst setDoNotTouch 0
                    lappend kept $inst
                }
            }
            set before [lmap inst [get_cells -quiet slew_buffer*] {get_full_name $inst}]
            insert_buffer -net [get_nets $net] -load_pins [get_pins $group_loads] -buffer_cell BUFx12f_ASAP7_75t_R \
                -location [list $cx $cy] -buffer_name slew_buffer -net_name slew_net
            foreach inst [get_cells -quiet slew_buffer*] {
                set name [get_full_name $inst]
                if {$name ni $before} {
                    lappend touched $name
                }
            }
            foreach inst $kept {
                $inst setDoNotTouch 1
            }
        }
    }
    return $touched
}

# Pins left over their limit, with their drivers, for the log
proc report_slew_left {} {
    foreach pin [lrange [slew_violators] 0 11] {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set master [expr {[llength $driver] == 1 ? [get_property [get_property [get_property $driver instance] liberty_cell] name] : "port"}]
        puts "Slew left: $pin on [get_full_name $net], driven by $master"
    }
}
