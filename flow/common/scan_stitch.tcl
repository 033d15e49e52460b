# Scan chains stitched by location, after the first placement
# The lane stitches its four chains from scan_in[c] to scan_out[c]. The top
# stitches sixteen: chain c runs from scan_in[c] through a head latch and
# the top's segment c into chains 2(c mod 2) and 2(c mod 2) + 1 of lane
# floor(c / 2), and leaves that lane by scan_out[c], whose lane pin the
# synthesized top already wires to the port.

# First placement
# The pins are already placed, so the flow skips this placement itself.
global_placement -density [place_density_with_lb_addon]

source [file join [file dirname [info script]] level.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::lockup_master [[ord::get_db] findMaster "DLLx1_ASAP7_75t_L"]

# Clock root of a net
# In the lane a root is an input port, reached through clock gates, buffers
# and inverters. At the top it is the first cell behind the net that is not
# a buffer or an inverter (a test mux), or a pin. The flow sources this file
# inside a proc, so the cache is a namespace variable.
set ::scan_clock_roots {}
proc clock_root {net} {
    set start $net
    if {[dict exists $::scan_clock_roots $start]} {
        return [dict get $::scan_clock_roots $start]
    }
    set root ""
    while {$net ne "NULL"} {
        set port ""
        foreach bterm [$net getBTerms] {
            if {$::flow_level eq "top" || [$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
                if {$::flow_level eq "top"} {
                    break
                }
            }
        }
        if {$port ne ""} {
            set root $port
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$::flow_level eq "lane" && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            if {$::flow_level eq "top"} {
                set root [$inst getName]
            }
            break
        }
    }
    dict set ::scan_clock_roots $start $root
    return $root
}

# Flop that drives a net, through buffers and inverters
proc driving_flop {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] || [string match SDF* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return "NULL"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A lockup latch on a clock net, placed at (x, y) in database units, between
# a net and the next element; returns the latch's output net
proc lockup {chain index net clock_net x y} {
    set latch [odb::dbInst_create [ord::get_db_block] $::lockup_master "scan_lockup_${chain}_$index"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    set out [odb::dbNet_create [ord::get_db_block] "scan_lockup_${chain}_${index}_q"]
    [$latch findITerm Q] connect $out
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $out
}

# Flops in serpentine rows: by group, then band, then position along the
# band (lsort is stable)
proc serpentine {flops} {
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    return [lmap flop [lsort -integer -index 0 $flops] {lindex $flop 3}]
}

proc slice {items count index} {
    set size [llength $items]
    return [lrange $items [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
}

# Input of the gate in front of a lane scan input that takes the chain: the
# top's RTL gates each lane scan input with scan_mode, and the gate's other
# input is the chain's net of the synthesized netlist.
proc chain_gate_input {lane_pin chain_net} {
    set driver [[$lane_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 56 "[[$lane_pin getInst] getName]/[[$lane_pin getMTerm] getName] has no driver"
    }
    set gate [$driver getInst]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $chain_net} {
            return $iterm
        }
    }
    utl::error FLW 57 "[$gate getName] in front of [[$lane_pin getInst] getName]/[[$lane_pin getMTerm] getName] has no input on [$chain_net getName]"
}

# Scan flops by clock root, in bands of ten rows
# At the top the slices' flops are grouped by lane first, so that chain c
# takes half of the slice of lane floor(c / 2), the lane that it enters. A
# flop that samples another root's flop is a synchronizer's first stage.
if {$::flow_level eq "top"} {
    set chain_count 16
    set lane_root u_lane_clk_mux.u_merge
} else {
    set chain_count 4
    set lane_root lane_clk
}
set band_height 2.7
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::error FLW 52 "scan flop [$inst getName] has no clock root"
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    set group 8
    regexp {^u_slice([0-7])\.} [$inst getName] -> group
    dict lappend domains $root [list $group $band $along $inst]

    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne "NULL" && [clock_root [[$source findITerm CLK] getNet]] ne $root} {
        dict set first_stages $inst 1
    }
}
if {![dict exists $domains $lane_root]} {
    utl::error FLW 53 "no scan flops behind $lane_root"
}

# Segments by root
# The scan ports are timed on the lane clock, so each segment starts and
# ends on lane clock flops and passes the other roots in between, each cut
# into one slice a segment; the lane clock flops make every segment equally
# long. The lane passes its other roots largest first, the top by name.
set total 0
dict for {root flops} $domains {
    incr total [llength $flops]
}
set lane_flops [serpentine [dict get $domains $lane_root]]
set others {}
dict for {root flops} $domains {
    if {$root ne $lane_root} {
        lappend others [list $root [llength $flops]]
    }
}
if {$::flow_level eq "top"} {
    set others [lsort -index 0 $others]
} else {
    set others [lsort -integer -decreasing -index 1 $others]
}
set segments {}
set lane_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set middle {}
    foreach entry $others {
        lappend middle {*}[slice [serpentine [dict get $domains [lindex $entry 0]]] $chain_count $chain]
    }
    set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    set lane_count [expr {$length - [llength $middle]}]
    if {$lane_count < 2} {
        utl::error FLW 54 "segment $chain has too few lane clock flops to start and end on"
    }
    set lane_part [lrange $lane_flops $lane_next [expr {$lane_next + $lane_count - 1}]]
    incr lane_next $lane_count
    set half [expr {$lane_count / 2}]
    set flops [concat [lrange $lane_part 0 [expr {$half - 1}]] $middle [lrange $lane_part $half end]]

    # No segment ends on a synchronizer's first stage, whether a chain ends
    # there or enters a lane.
    set end [expr {[llength $flops] - 1}]
    set swap $end
    while {$swap > 0 && [dict exists $first_stages [lindex $flops $swap]]} {
        incr swap -1
    }
    if {$swap != $end} {
        set tail [lindex $flops $end]
        lset flops $end [lindex $flops $swap]
        lset flops $swap $tail
    }
    lappend segments $flops
}

# A segment's flops from a net on, with a lockup latch at every change of
# clock root, which takes the clock of the flop before it and holds the bit
# for the half period in which the next root's clock may still be rising.
# The latches are numbered from index; returns the segment's last flop and
# the next index.
proc stitch_segment {chain index net flops} {
    set previous "NULL"
    foreach flop $flops {
        if {$previous ne "NULL"} {
            set net [output_net $previous]
            set clock_net [[$previous findITerm CLK] getNet]
            if {[clock_root $clock_net] ne [clock_root [[$flop findITerm CLK] getNet]]} {
                lassign [$flop getLocation] x y
                set net [lockup $chain $index $net $clock_net $x $y]
                incr index
            }
        }
        [$flop findITerm SI] connect $net
        set previous $flop
    }
    return [list $previous $index]
}

set lockups 0
if {$::flow_level eq "lane"} {
    # Lane: scan_in[c], segment c, scan_out[c]. The latches are numbered
    # over all chains.
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set flops [lindex $segments $chain]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        lassign [stitch_segment $chain $lockups $net $flops] previous lockups

        # scan_out leaves its tie cell for the chain's last flop
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_out getNet]
        if {$tie_net ne "NULL"} {
            $scan_out disconnect
            set driver [$tie_net getFirstOutput]
            if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
                if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$driver getInst]
                }
                odb::dbNet_destroy $tie_net
            }
        }
        $scan_out connect [output_net $previous]
        puts "Scan chain $chain: [llength $flops] flops"
    }
    puts "Scan stitch: $total flops in $chain_count chains, $lockups lockup latches"
} else {
    # Top: a lockup latch follows every change of clock root and every exit
    # from a partition, and takes the clock of the cell before it.
    set scan_clock_net [[$block findBTerm scan_clk] getNet]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set lane [$block findInst "u_lane[expr {$chain / 2}]"]
        if {$lane eq "NULL"} {
            utl::error FLW 55 "no lane for chain $chain"
        }
        set first [expr {2 * ($chain % 2)}]
        set lane_in [$lane findITerm "scan_in\[$first\]"]
        set lane_out [$lane findITerm "scan_out\[$first\]"]
        set lane_next_in [$lane findITerm "scan_in\[[expr {$first + 1}]\]"]
        set lane_clock [[$lane findITerm lane_clk] getNet]

        # The synthesized top wires scan_in[c] to the lane through its gate.
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [$port getNet]
        set gate_in [chain_gate_input $lane_in $net]
        $gate_in disconnect

        # Chain head: a lockup latch on scan_clk itself
        # The tester drives scan_in against scan_clk at the pin, and the
        # chain's first flop hangs behind the scan branch and the whole lane
        # clock tree (about 780 ps at SS in shift). The delay cells that hold
        # needed there took more than 1.6T mode leaves the scan inputs, and a
        # latch on the lane clock's root still stood 560 ps down in shift,
        # behind the scan branch's matching delays. The latch takes scan_in
        # on scan_clk, on the falling edge, and the flop behind it takes the
        # latch's output half a period later. The tree step gives the latches
        # a delayed branch of scan_clk of their own (cts_spine.tcl).
        set head [odb::dbInst_create $block $::lockup_master "scan_lockup_${chain}_head"]
        [$head findITerm D] connect $net
        [$head findITerm CLK] connect $scan_clock_net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_head_q"]
        [$head findITerm Q] connect $net
        set box [[lindex [$port getBPins] 0] getBBox]
        $head setLocation [expr {[$box xMax] + round(2.0 * $dbu)}] [$box yMin]
        $head setPlacementStatus PLACED
        lassign [stitch_segment $chain 0 $net [lindex $segments $chain]] previous index

        # Into the lane, and from its first chain to its second
        lassign [$previous getLocation] x y
        set net [lockup $chain $index [output_net $previous] [[$previous findITerm CLK] getNet] $x $y]
        incr index
        $gate_in connect $net

        set net [$lane_out getNet]
        set gate_in [chain_gate_input $lane_next_in $net]
        $gate_in disconnect
        lassign [$lane getLocation] x y
        set latch_y [expr {$y + round(30.0 * $dbu)}]
        set net [lockup $chain $index $net $lane_clock [expr {$x - round(2.0 * $dbu)}] $latch_y]
        incr index
        $gate_in connect $net

        incr lockups $index
        puts "Scan chain $chain: [llength [lindex $segments $chain]] top flops, into [$lane getName], $index lockup latches"
    }
    puts "Scan stitch: $total top flops in $chain_count chains, $lockups lockup latches"
}

# The latches came after the grid's connections were made.
global_connect
