# Keep-outs off, and long wires estimated on the upper layers, before buffering

set block [ord::get_db_block]

# The fences have done their work once global placement has put the slices
# and the clock root in place. Dropped here, they no longer keep the repair
# and clock tree buffers of those cells out of their own regions.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The soft keep-outs over the row channels go too. Legalization treats them
# as hard, and moved the repeaters that the repair put in a channel to the
# far side of the lane above, up to 170 um away.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

# Port buffers, now that the fences that would have kept them from their
# pins are gone
source $::env(TOP_FLOW_DIR)/port_buffers.tcl

# Long wires pass over the lanes, whose own routing takes M1 to M6, so the
# router must take them on M7 and, in the channels, M4 to M6. Estimated on
# the average layer, the repair put about 18,000 buffers on them, most of
# which the timing repair took out again.
set_wire_rc -signal -layers {M4 M7}

# Ingress repeaters
# A lane below the north row takes its ingress from a slice above the bank
# column. Buffered as they come, those wires turned at the slice and ran
# down over the lanes, whose M7 holds only a share of them, so the rest
# jogged into the side channels at every row. Each one gets its first
# repeater here, straight below its driver in the gap between the bank
# stacks beside the lane's own row channel. The long run then stays over
# the bank column, and only the last few tens of microns turn along the
# channel. The repeaters are kept, since the timing repair would take them
# out again as it takes out any buffer that it does not need.
array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
for {set lane 2} {$lane < 8} {incr lane} {
    lassign $floorplan(bank_gap,$lane) - gap_low - gap_high
    set y [expr {($gap_low + $gap_high) / 2}]
    foreach iterm [[$block findInst u_lane$lane] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^in_(data\[[0-9]+\]|valid|last)$} $pin]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 70 "u_lane$lane/$pin has no driver"
        }
        set x [expr {double([lindex [[$driver getInst] getLocation] 0]) / $dbu}]
        set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins u_lane$lane/$pin] \
            -location [list $x $y] -buffer_name ingress_repeater -net_name ingress_repeater]
        set_dont_touch $repeater
        incr repeaters
    }
}

# Egress repeaters
# The egress of the three upper rows passes the rows below it, and the M7
# share over a lane takes about 190 of those wires. Each egress wire gets its
# first repeater in the channel below its lane, at the head of the way down
# that it is given, so that no row channel takes more than about 400 of
# these turns: row 0 goes down the side channel west of its lanes, row 1
# stays over the lanes with its eastmost wires in the channel beside them,
# and row 2 splits between that side channel and the bank column. The
# repeaters stand in the gap between the bank stacks, whose rows run across
# the whole die.
proc spread {count x0 x1} {
    set step [expr {($x1 - $x0) / $count}]
    set xs {}
    for {set i 0} {$i < $count} {incr i} {
        lappend xs [expr {$x0 + ($i + 0.5) * $step}]
    }
    return $xs
}

for {set lane 0} {$lane < 6} {incr lane} {
    set column [expr {$lane % 2}]
    set row [expr {$lane / 2}]
    lassign $floorplan(lane_box,$lane) lane_x0 - lane_x1 -
    lassign $floorplan(bank_gap,[expr {$lane + 2}]) bank_x0 gap_low bank_x1 gap_high
    set y [expr {($gap_low + $gap_high) / 2}]
    set outer_x0 [expr {$column == 0 ? [lindex $floorplan(core) 0] : [lindex $floorplan(bank_gap,2) 2]}]

    # Egress pins of the lane by their place along its south edge
    set pins {}
    foreach iterm [[$block findInst u_lane$lane] getITerms] {
        if {[regexp {^eg_(label\[[0-9]+\]|valid|sfm)$} [[$iterm getMTerm] getName]]} {
            lappend pins [list [lindex [$iterm getAvgXY] 1] $iterm]
        }
    }
    set pins [lmap entry [lsort -integer -index 0 $pins] {lindex $entry 1}]
    set count [llength $pins]
    switch $row {
        0 {
            set plan [list 0 $count $outer_x0 [expr {$lane_x0 - 0.5}]]
        }
        1 {
            set plan [list [expr {$count - 68}] $count [expr {$lane_x1 + 0.5}] [expr {$bank_x0 - 0.5}]]
        }
        2 {
            set half [expr {$count / 2}]
            set plan [list 0 $half $outer_x0 [expr {$lane_x0 - 0.5}] \
                $half $count [expr {$bank_x0 + 0.5}] [expr {$bank_x1 - 0.5}]]
        }
    }
    # Row 0's wires keep to the side channel all the way down: a repeater
    # in each lower row channel and one at the top of the hub, in line with
    # the first. With the first alone, the repair's buffers followed the
    # wire's other bend, east along the channel below the lane and down
    # over the lanes of rows 1 to 3 on M7, and that bend took 150 of the
    # lane's 258 wires (release 1.1).
    # The 258 repeaters of one row channel would all ask for one row, and
    # legalization moved about 30 of them in each channel out over the lane
    # beside it, so they are spread over nine rows three rows apart.
    # Those four repeaters in a row are low-threshold cells, since with the
    # regular ones the way down from the east end of lane 1 met setup with
    # nothing to spare at global route.
    set below {}
    set cell BUFx4_ASAP7_75t_R
    if {$row == 0} {
        set cell BUFx4_ASAP7_75t_L
        foreach gap_lane [list [expr {$lane + 4}] [expr {$lane + 6}]] {
            lassign $floorplan(bank_gap,$gap_lane) - low - high
            lappend below [expr {($low + $high) / 2}]
        }
        lappend below [expr {[lindex $floorplan(hub) 3] - 4.5}]
    }

    set wire 0
    foreach {first last x0 x1} $plan {
        foreach iterm [lrange $pins $first [expr {$last - 1}]] x [spread [expr {$last - $first}] $x0 $x1] {
            set net [get_nets [[$iterm getNet] getName]]
            set chain [list [insert_buffer -buffer_cell $cell -net $net \
                -location [list $x $y] -buffer_name egress_repeater -net_name egress_repeater]]
            set step [expr {($wire % 9 - 4) * 3 * 0.27}]
            incr wire
            foreach y_below $below {
                set net [get_nets -of_objects [get_pins -of_objects [lindex $chain end] -filter "direction == output"]]
                lappend chain [insert_buffer -buffer_cell $cell -net $net \
                    -location [list $x [expr {$y_below + $step}]] -buffer_name egress_repeater -net_name egress_repeater]
            }
            foreach repeater $chain {
                set_dont_touch $repeater
                incr repeaters
            }
        }
    }
}
puts "Ingress and egress repeaters: $repeaters"
