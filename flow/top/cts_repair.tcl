# Banks on the spine, the top's registers balanced to the lanes' flops, and
# timing repair after the trees

set block [ord::get_db_block]

# Banks
foreach entry $::bank_clock_pins {
    lassign $entry name pin
    if {![regexp {^u_bank([0-7])_[ab]\.} $name -> lane]} {
        utl::error FLW 62 "bank $name belongs to no lane"
    }
    [[$block findInst $name] findITerm $pin] connect [dict get $::bank_drivers $lane]
}

# Clock buffers in the row channels
# A channel gets one pair of M6 straps, 5 to 6 um from the lanes' edges, and
# its outer rows are fed through the short M5 straps from there. Two tree
# buffers in the top row of the channel between rows 2 and 3 drew the
# largest static drop of the block (2.057% of VDD, first whole sign-off of
# layout 14). Tree buffers in a channel move to the rows beside its pair.
array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]
lassign $floorplan(straps,M6) strap_width strap_spacing strap_pitch strap_offset
set core_y [lindex $floorplan(core) 1]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    foreach box $floorplan(row_channels) {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set pair [expr {ceil(($y0 - $core_y - $strap_offset) / $strap_pitch)}]
        set pair_y [expr {$core_y + $strap_offset + $pair * $strap_pitch + $strap_width + $strap_spacing / 2}]
        if {$pair_y > $y1} {
            continue
        }
        set row_y [expr {$core_y + round(($pair_y - $core_y) / 0.27 - 0.5) * 0.27}]
        if {abs($y - $row_y) > 1.4} {
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
            incr moved
        }
    }
}
puts "Clock buffers moved beside the channels' M6 straps: $moved"

# Reading the constraints again lets the port delays count from the mean
# arrival at each clock's registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M4 M7}
estimate_parasitics -placement

# Latest rising arrival of a clock at pins, in ps, at the slow corner
proc mean_arrival {pins {clock dsp_clk_a}} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene [lindex [sta::scenes] 0] -digits 2 $pin]
        if {[regexp "\\($clock \\^\\) r \\S+:(\\S+) f" $text -> late] && [string is double -strict $late]} {
            set sum [expr {$sum + $late}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 63 "no arrival of $clock at [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}

set lane_pins [get_pins u_lane*/lane_clk]
set bank_pins [get_pins u_bank*/clk]
set top_pins {}
foreach pin [all_registers -clock dsp_clk_a -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^u_(lane|bank|clk_switch)} [get_full_name $cell]]} {
        lappend top_pins $pin
    }
}

# The top's registers are delayed at their tap until they meet the lanes'
# flops, which sit the lane's own tree behind the lane pins.
set target [expr {[mean_arrival $lane_pins] + $::env(LANE_TREE_PS)}]
set tap [$block findInst lane_clk_tap]
lassign [$tap getLocation] x y
set delays 0
set top [mean_arrival $top_pins]
unset_dont_touch [get_cells lane_clk_tap]
while {$target - $top > 12.0 && $delays < 12} {
    insert_buffer -net lane_clk_top -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name lane_clk_delay_$delays -net_name lane_clk_delay_$delays \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr delays
    estimate_parasitics -placement
    set top [mean_arrival $top_pins]
}
set_dont_touch [get_cells lane_clk_tap]
puts [format "Lane clock: lane flops at %.1f ps, top registers at %.1f ps after %d delay buffers, banks at %.1f ps" \
    $target $top $delays [mean_arrival $bank_pins]]

# Scan clock branches
# In shift each root's registers see scan_clk at its arrival at the root's
# test mux plus the root's own tree, which is the same in the functional
# mode. A root's arrival is the mean over all its registers, the lanes'
# included: a lane's registers on a clock sit the lane's own tree behind
# its pin. Matched on the top's registers alone, the ring head's, which sit
# early in the ring tree, left the lanes' ring-clock registers about 55 ps
# after their lane-clock registers in shift (flat timing of the release
# layout, 108.8 ps short of hold at SS). The branches of the earlier roots
# get delay buffers at their test mux until all three meet within about
# 15 ps.
set roots {u_lane_clk_mux dsp_clk_a lane_clk LANE_TREE_PS
           u_fec_clk_mux fec_clk fec_clk LANE_FEC_TREE_PS
           u_ring_clk_mux ring_clk ring_clk LANE_RING_TREE_PS}
set lane_registers $::env(LANE_REGISTERS)
set shift_arrival {}
foreach {mux clock lane_pin lane_tree} $roots {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![regexp {^u_(lane|bank|clk_switch)} [get_full_name [get_cells -of_objects $pin]]]} {
            lappend registers $pin
        }
    }
    set lane_count [expr {8 * [dict get $lane_registers $lane_pin]}]
    set lane_arrival [expr {[mean_arrival [get_pins u_lane*/$lane_pin] $clock] + $::env($lane_tree)}]
    set all [expr {([llength $registers] * [mean_arrival $registers $clock] + $lane_count * $lane_arrival) \
        / ([llength $registers] + $lane_count)}]
    set tree [expr {$all - [mean_arrival [get_pins $mux.u_gate_func/A] $clock]}]
    puts [format "Root %s: %d registers of its own at %.1f ps, %d in the lanes at %.1f ps" \
        $clock [llength $registers] [mean_arrival $registers $clock] $lane_count $lane_arrival]
    dict set shift_arrival $mux [expr {[mean_arrival [get_pins $mux.u_gate_scan/A] scan_clk] + $tree}]
}
set latest [tcl::mathfunc::max {*}[dict values $shift_arrival]]
foreach {mux clock lane_pin lane_tree} $roots {
    set delays 0
    set arrival [dict get $shift_arrival $mux]
    while {$latest - $arrival > 15.0 && $delays < 12} {
        set before [mean_arrival [get_pins $mux.u_gate_scan/A] scan_clk]
        insert_buffer -load_pins [get_pins $mux.u_gate_scan/A] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name scan_clk_delay_$mux -net_name scan_clk_delay_$mux
        incr delays
        estimate_parasitics -placement
        set arrival [expr {$arrival + [mean_arrival [get_pins $mux.u_gate_scan/A] scan_clk] - $before}]
    }
    puts [format "Scan clock at %s: %.1f ps in shift after %d delay buffers, latest root %.1f ps" \
        $mux $arrival $delays $latest]
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -include_internal_latency -digits 1
