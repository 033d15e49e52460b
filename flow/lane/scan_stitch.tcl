# Four scan chains, stitched by location

# First placement
# The pins are already placed, so the flow skips this placement itself.
global_placement -density [place_density_with_lb_addon]

# Clock root of a net, through clock gates, buffers and inverters
# The flow sources this file inside a proc, so the cache is a namespace
# variable.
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
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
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
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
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
    set block [ord::get_db_block]
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Scan flops by clock root, in bands of ten rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 2.7
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::error FLW 3 "scan flop [$inst getName] has no clock root"
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    dict lappend domains $root [list $band $along $inst]

    # A flop that samples another domain's flop is a synchronizer's first stage.
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne "NULL" && [clock_root [[$source findITerm CLK] getNet]] ne $root} {
        dict set first_stages $inst 1
    }
}

# Chains by domain
# The scan ports are timed on lane_clk, so each chain starts and ends on
# lane_clk flops and passes the other domains in between. The other domains
# are cut into one slice a chain, the lane_clk flops make up each chain to an
# equal length, and every part runs in serpentine rows (lsort is stable).
proc serpentine {flops} {
    set flops [lsort -integer -index 1 $flops]
    return [lmap flop [lsort -integer -index 0 $flops] {lindex $flop 2}]
}

proc slice {items count index} {
    set size [llength $items]
    return [lrange $items [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
}

set chain_count 4
if {![dict exists $domains lane_clk]} {
    utl::error FLW 4 "no scan flops on lane_clk"
}
set lane_flops [serpentine [dict get $domains lane_clk]]
set others {}
dict for {root flops} $domains {
    if {$root ne "lane_clk"} {
        lappend others [list $root [llength $flops]]
    }
}
set others [lsort -integer -decreasing -index 1 $others]

set total 0
dict for {root flops} $domains {
    incr total [llength $flops]
}
set chains {}
set lane_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set middle {}
    foreach entry $others {
        lappend middle {*}[slice [serpentine [dict get $domains [lindex $entry 0]]] $chain_count $chain]
    }
    set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    set lane_count [expr {$length - [llength $middle]}]
    if {$lane_count < 2} {
        utl::error FLW 4 "chain $chain has too few lane_clk flops to start and end on"
    }
    set lane_part [lrange $lane_flops $lane_next [expr {$lane_next + $lane_count - 1}]]
    incr lane_next $lane_count
    set half [expr {$lane_count / 2}]
    lappend chains [concat [lrange $lane_part 0 [expr {$half - 1}]] $middle [lrange $lane_part $half end]]
}

# Stitching
set lockup_master [[ord::get_db] findMaster "DLLx1_ASAP7_75t_L"]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]

    # No chain ends on a synchronizer's first stage.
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

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set previous "NULL"
    foreach flop $flops {
        if {$previous ne "NULL"} {
            set net [output_net $previous]
            set clock_net [[$previous findITerm CLK] getNet]
            if {[clock_root $clock_net] ne [clock_root [[$flop findITerm CLK] getNet]]} {
                # The latch holds the bit for the half period in which the
                # next domain's clock may still be rising.
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect $clock_net
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
                [$latch findITerm Q] connect $net
                lassign [$flop getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                incr lockups
            }
        }
        [$flop findITerm SI] connect $net
        set previous $flop
    }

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

# The latches came after the grid's connections were made.
global_connect
