# Setup and hold on the global routes, by sizing and hold cells

global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew on the routes' own layers
# The buffers that the repair put in after placement were sized on the M4
# and M7 estimate, and the longest wires over the lanes came out slower on
# their routes (up to 696 ps at SS against 320 ps in the first sign-off of
# the routed top). The flow's repair_design at this point had not finished
# its first pass after 15 minutes, so each pin that misses its limit gets a
# buffer of its own here: halfway along its wire for a load, and a stronger
# cell for a driver that its load slows down. Three rounds at most.
proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc pin_location {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_pins $pin] instance]]]
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set slew_buffers 0
set slew_resized 0
for {set round 0} {$round < 3} {incr round} {
    set violators [slew_violators]
    puts "Slew round $round: [llength $violators] pins over their limit"
    if {[llength $violators] == 0} {
        break
    }
    set loads_by_net {}
    foreach pin $violators {
        if {[string first / $pin] < 0} {
            continue
        }
        set pin_object [get_pins $pin]
        set net [get_nets -of_objects $pin_object]
        if {[get_property $pin_object direction] eq "output"} {
            set inst [get_property $pin_object instance]
            set master [get_property [get_property $inst liberty_cell] name]
            if {[regexp {^(BUFx)(\d+)f?(_ASAP7_75t_\w+)$} $master -> head size tail] && $size < 16} {
                replace_cell $inst "BUFx16f$tail"
                incr slew_resized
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
        lassign [pin_location [get_full_name $driver]] x0 y0
        # Loads in groups of at most eight, nearest first along the row,
        # each group with a buffer of its own: one buffer for all of a
        # wide net's late loads left them as slow as before.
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
            # A single group sits halfway along its wire, several at their
            # own centres.
            if {$groups == 1} {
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
            insert_buffer -net [get_nets $net] -load_pins [get_pins $group_loads] -buffer_cell BUFx12f_ASAP7_75t_R \
                -location [list $cx $cy] -buffer_name slew_buffer -net_name slew_net
            foreach inst $kept {
                $inst setDoNotTouch 1
            }
            incr slew_buffers
        }
    }
    detailed_placement
    estimate_parasitics -global_routing
}
puts "Slew repair: $slew_buffers buffers, $slew_resized drivers made stronger"
foreach pin [lrange [slew_violators] 0 11] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set master [expr {[llength $driver] == 1 ? [get_property [get_property [get_property $driver instance] liberty_cell] name] : "port"}]
    puts "Slew left: $pin on [get_full_name $net], driven by $master"
}

# Where hold misses before the repair, by start and end, for the run record
proc hold_summary {margin} {
    set groups {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set key "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        regsub -all {\[\d+\]} $key {[]} key
        regsub -all {\$[^/ ]*} $key {} key
        set slack [get_property $path slack]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] count worst
            dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set groups $key [list 1 $slack]
        }
    }
    set shown 0
    foreach {key value} [lsort -stride 2 -index {1 0} -integer -decreasing $groups] {
        puts [format "Hold under margin: %5d ends, worst %7.1f ps, %s" {*}$value $key]
        if {[incr shown] == 12} {
            break
        }
    }
}
hold_summary $::env(HOLD_SLACK_MARGIN)

# Setup repair sizes cells only and takes out no buffer, since the hold
# cells of shift look like buffers that 1.6T mode does not need.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The guides were written before this step.
write_guides $::env(RESULTS_DIR)/route.guide
