# Lane clock spine of inverting stages, and the nets for the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]
set_wire_rc -clock -layer M5

proc root_net {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 60 "no clock root $inst_name"
    }
    return [[$inst findITerm Y] getNet]
}

proc add_cell {master name x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    return $inst
}
# A net takes its driver's name with _out, since a Verilog netlist cannot
# hold a net and a cell of the same name.
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Lane clock switch and test mux
# Each NAND2 of the switch and the test mux rises far slower than it falls,
# and the stages whose output rises with the clock carry the heavy loads, so
# the high phase at the lane pins came out 416 ps at SS against the 444 ps
# limit (flat timing of layout 14). The test mux's NAND-NAND pair becomes
# the equivalent AND-OR pair, whose cells rise faster than they fall, and
# the switch's gates are sized up. On layout 14's routed database this gave
# 437 ps at SS and 439 ps at FF.
foreach {name master} {
    u_clk_switch.u_gate_a NAND2x2_ASAP7_75t_SL
    u_clk_switch.u_gate_b NAND2x2_ASAP7_75t_SL
    u_lane_clk_mux.u_gate_func AND2x4_ASAP7_75t_SL
    u_lane_clk_mux.u_gate_scan AND2x4_ASAP7_75t_SL
    u_lane_clk_mux.u_merge OR2x2_ASAP7_75t_SL
} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 67 "no lane clock cell $name"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
}

# Loads of the lane clock root
set root [root_net u_lane_clk_mux.u_merge]
set lane_pins {}
set bank_pins {}
set others {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    switch [$master getName] {
        fmap_lane {
            regexp {u_lane([0-7])$} [[$iterm getInst] getName] -> lane
            dict set lane_pins $lane $iterm
        }
        fakeram7_64x256 {
            lappend bank_pins $iterm
        }
        default {
            lappend others $iterm
        }
    }
}
if {[dict size $lane_pins] != 8 || [llength $bank_pins] != 16} {
    utl::error FLW 61 "the lane clock root drives [dict size $lane_pins] lanes and [llength $bank_pins] banks"
}

# Banks
# The tree builder would put the banks on one tree with the lanes. They
# leave the root here and are hung on the spine after the trees are built.
set ::bank_clock_pins {}
foreach iterm $bank_pins {
    $iterm disconnect
    lappend ::bank_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# The top's own registers move to a tap beside the root, the only lane
# clock net that the tree builder is given.
set tap_net [add_net lane_clk_top]
foreach iterm $others {
    $iterm disconnect
    $iterm connect $tap_net
}
lassign $floorplan(south_region) x0 y0 x1 y1
add_cell BUFx12_ASAP7_75t_L lane_clk_tap [expr {($x0 + $x1) / 2}] [expr {$y1 - 2.0}] $root $tap_net


# Spine
# Four inverting stages from the root to the lane pins: a trunk up the
# channel beside the west column's lanes to the middle row channel, a branch
# to the row channels above and below it, and one stage for each column that
# drives the two lane pins above and below. Every pin sees the same number
# of stages and about the same wire, and each pair of like stages swaps the
# rise and fall delays, which holds the distortion of the clock's duty cycle
# within the pulse limit.
set trunk_x 54.0
set west_x 8.0
set east_x 100.0
set channel_y {}
foreach box $floorplan(row_channels) {
    lassign $box bx0 by0 bx1 by1
    dict set channel_y [expr {($by0 + $by1) / 2}] 1
}
lassign [lsort -real [dict keys $channel_y]] low_y middle_y high_y
set stage CKINVDCx12_ASAP7_75t_L

set trunk [add_net lane_clk_spine_1_out]
add_cell $stage lane_clk_spine_1 $trunk_x [expr {[lindex $floorplan(hub) 3] - 3.0}] $root $trunk

# A repeater halfway up the trunk, in the channel between rows 2 and 3
# The trunk's 190 um reached the middle stage with about 160 ps of slew,
# which that inverter turned into 15 ps of lost high phase, and made the
# lanes' clock path a third wire, which the top's own registers, on cells,
# did not follow from SS to FF. With the repeater the high phase gained
# another 5 ps, the insertion fell to 541 ps at SS and the skew at FF from
# 84 to 59 ps (layout 14's routed database).
set lower_trunk $trunk
set trunk [add_net lane_clk_trunk_repeater_out]
add_cell BUFx12f_ASAP7_75t_L lane_clk_trunk_repeater $trunk_x $low_y $lower_trunk $trunk
set middle [add_net lane_clk_spine_2_out]
add_cell $stage lane_clk_spine_2 $trunk_x $middle_y $trunk $middle

set ::bank_drivers {}
foreach {half y rows} [list north $high_y {0 1} south $low_y {2 3}] {
    set branch [add_net lane_clk_spine_3_${half}_out]
    add_cell $stage lane_clk_spine_3_$half $trunk_x $y $middle $branch
    foreach {column x} [list 0 $west_x 1 $east_x] {
        set leaf [add_net lane_clk_spine_4_${half}_${column}_out]
        add_cell $stage lane_clk_spine_4_${half}_$column $x $y $branch $leaf
        foreach row $rows {
            set lane [expr {2 * $row + $column}]
            set iterm [dict get $lane_pins $lane]
            $iterm disconnect
            $iterm connect $leaf
        }

        # Bank taps, wired once the trees stand
        # Each stack gets an inverter of the spine's size of its own, in the
        # rows of the gap just above it where the spine passes near, so that
        # the SRAM's clock pin, at its top edge, lies beside it for bank A
        # and 47 um below it for bank B. The spine's branches run along the
        # channels between rows 0 and 1 and between rows 2 and 3, and its
        # middle stage along the channel between rows 1 and 2: rows 1 and 3
        # take the branch through an inverter, and row 2 takes the middle
        # stage through a buffer, which keeps the polarity and comes about
        # one stage earlier. Row 0 has no gap above it near the spine; its
        # inverter stands beside row 1's, below its stack.
        #
        # With one inverter for a half column's two stacks, the upper
        # stack's bank A was 94 um away and at the fast corner came about
        # 10 ps after its lane's flops instead of ahead of them, and the
        # hold cells for its write data choked the channel between lane and
        # banks. Inverters in the gap above each stack fed from the branch
        # (about 100 um away for rows 0 and 2) put four long clock wires
        # along the channels between lanes and banks, and the global route
        # overflowed there (301% at the worst gcell).
        foreach row $rows {
            set lane [expr {2 * $row + $column}]
            set gap_lane [expr {$row == 0 ? $lane + 2 : $lane}]
            lassign $floorplan(bank_gap,$gap_lane) gap_x0 gap_y0 gap_x1 gap_y1
            set tap_y [expr {($gap_y0 + $gap_y1) / 2}]
            set bank_net [add_net lane_clk_bank_${lane}_out]
            if {$row == 2} {
                add_cell BUFx12_ASAP7_75t_L lane_clk_bank_$lane [expr {$gap_x0 + 1.0}] $tap_y $middle $bank_net
            } else {
                add_cell $stage lane_clk_bank_$lane [expr {$gap_x0 + 1.0}] $tap_y $branch $bank_net
            }
            dict set ::bank_drivers $lane $bank_net
        }
    }
}

# Scan clock
# scan_clk enters at the west edge and feeds the test muxes of all three
# roots, the encoder clock's about 450 um away at the north centre. Left
# unbuffered, the roots took it 120 to 250 ps apart in shift. Each test mux
# gets a branch of its own from a buffer beside the pin, the encoder clock's
# with a repeater at each row channel up the middle channel, and the shorter
# branches are delayed to match once the trees stand.
set scan_net [[$block findBTerm scan_clk] getNet]
# The port's own buffer stands between the pin and the test muxes.
set port_loads [$scan_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set scan_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
# The chains' head latches also hang on scan_clk by its pin
# (scan_stitch.tcl); only the test muxes take the branches.
set scan_loads {}
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal] && [string match u_*_clk_mux* [[$iterm getInst] getName]]} {
        lappend scan_loads $iterm
    }
}
if {[llength $scan_loads] != 3} {
    utl::error FLW 64 "scan_clk drives [llength $scan_loads] pins, not the three test muxes"
}
set scan_trunk [add_net scan_clk_trunk_out]
add_cell BUFx12_ASAP7_75t_L scan_clk_trunk [lindex $floorplan(core) 0] \
    [expr {double([$scan_box yMin]) / $dbu}] $scan_net $scan_trunk
set middle_x [expr {([lindex $floorplan(bank_gap,2) 2] + [lindex $floorplan(lane_box,1) 0]) / 2}]
foreach iterm $scan_loads {
    set mux [lindex [split [[$iterm getInst] getName] .] 0]
    lassign [[$iterm getInst] getLocation] mux_x mux_y
    set stops {}
    if {$mux eq "u_fec_clk_mux"} {
        foreach lane {6 4 2} {
            lassign $floorplan(bank_gap,$lane) - gap_y0 - gap_y1
            lappend stops [list $middle_x [expr {($gap_y0 + $gap_y1) / 2}]]
        }
        lappend stops [list $middle_x [expr {[lindex $floorplan(north) 1] + 1.0}]]
    }
    lappend stops [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 1.0}]]
    set net $scan_trunk
    set index 0
    foreach stop $stops {
        set next [add_net scan_clk_${mux}_${index}_out]
        add_cell BUFx12_ASAP7_75t_L scan_clk_${mux}_$index {*}$stop $net $next
        set net $next
        incr index
    }
    $iterm disconnect
    $iterm connect $net
}

# Scan chain heads
# The head latches take scan_in at the pins, but the port skew check holds
# them within 500 ps of the scan clock's mean arrival, which lies about
# 740 ps down the lane trees at SS. Straight off the port buffer they stood
# 683 ps early. Four delay cells and a buffer put them about 330 ps down, and
# shift hold pays for it with delay cells on the scan inputs.
set heads {}
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal] && [string match scan_lockup_*_head [[$iterm getInst] getName]]} {
        lappend heads $iterm
    }
}
if {[llength $heads] != 16} {
    utl::error FLW 65 "scan_clk drives [llength $heads] head latches, not 16"
}
set head_x [expr {[lindex $floorplan(core) 0] + 3.0}]
set head_y [expr {double([$scan_box yMin]) / $dbu}]
set net $scan_net
foreach index {0 1 2 3} {
    set next [add_net scan_clk_head_delay_${index}_out]
    add_cell HB4xp67_ASAP7_75t_R scan_clk_head_delay_$index $head_x [expr {$head_y + 1.0 * $index}] $net $next
    set net $next
}
set head_net [add_net scan_clk_head_out]
add_cell BUFx4_ASAP7_75t_R scan_clk_head $head_x [expr {$head_y + 4.0}] $net $head_net
foreach iterm $heads {
    $iterm disconnect
    $iterm connect $head_net
}
global_connect

# Trees for the tree builder: the top's lane clock registers and the
# encoder and ring roots with their lane pins
# The tree builder times a lane pin with the lane's own tree from its
# Liberty view, but without a bound it spends skew on timing, which left
# 182 ps between the slices and the lanes' flops on fec_clk.
set fec_root [root_net u_fec_clk_mux.u_merge]
set ring_root [root_net u_ring_clk_mux.u_merge]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_skew $::env(TREE_SKEW_PS) \
    -clk_nets [list lane_clk_top [$fec_root getName] [$ring_root getName]]]
puts "Lane clock spine: 8 lane pins on 4 stages, [llength $others] registers on lane_clk_top"
