# Spare cells on a routed level
# Every cell of the start database keeps its place and every net its wires.
# Fillers are taken out only where a cluster goes, the spares' inputs go to
# their cluster's tie cells, and only the new tie nets are routed.

read_db $::env(SPARE_DB_IN)
set level $::env(SPARE_LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(SPARE_REPORTS)
file mkdir $reports

proc spare_fail {text} {
    utl::error FLW 140 "spares: $text"
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cells of the level
# Fillers, decaps, taps and ties are not counted, nor the lanes and banks.
proc counted {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    foreach pattern {FILLER* DECAP* TAPCELL* TIEHI* TIELO*} {
        if {[string match $pattern [$master getName]]} {
            return 0
        }
    }
    return 1
}

proc is_register {master} {
    foreach pattern {SDFH* DFF* DHL* DLL*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

set cells 0
set uses [dict create]
set registers {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        spare_fail "the start database already holds [$inst getName]"
    }
    if {![counted $inst]} {
        continue
    }
    incr cells
    dict incr uses [[$inst getMaster] getName]
    if {[is_register [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend registers [list [$inst getName] $x $y]
    }
}

# Mix
# Each function takes the master that the level uses most among those that
# match it, so drive and threshold flavour follow the level's own netlist.
# ASAP7 has no multiplexer cell. Each flip-flop kind that the level uses
# gets one spare a cluster.
set combinational {
    inverter 3 {INVx*}
    buffer 2 {BUFx*}
    nand2 2 {NAND2x*}
    nor2 2 {NOR2x*}
    aoi 2 {AOI*}
    oai 2 {OAI*}
    xor 1 {XOR2x* XNOR2x*}
}
set flop_kinds {
    sdfh {SDFHx*}
    dffasrhqn {DFFASRHQNx*}
    dffhqn {DFFHQNx*}
    dfflqn {DFFLQNx*}
}

# Masters are counted without their flavour, which is the one that the
# level uses most over all its cells.
proc base_of {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

set flavours [dict create]
set bases [dict create]
dict for {master count} $uses {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr flavours $flavour $count
    }
    dict incr bases [base_of $master] $count
}
set flavour [lindex [lsort -integer -decreasing -stride 2 -index 1 $flavours] 0]

proc most_used {bases patterns} {
    set best {}
    set best_count 0
    foreach base [lsort [dict keys $bases]] {
        foreach pattern $patterns {
            if {[string match $pattern $base] && [dict get $bases $base] > $best_count} {
                set best $base
                set best_count [dict get $bases $base]
            }
        }
    }
    return [list $best $best_count]
}

set mix {}
foreach {function count patterns} $combinational {
    lassign [most_used $bases $patterns] base used
    if {$base eq {}} {
        spare_fail "the level uses no cell for $function"
    }
    lappend mix $function $count ${base}_ASAP7_75t_$flavour $used
}
foreach {function patterns} $flop_kinds {
    lassign [most_used $bases $patterns] base used
    if {$base ne {}} {
        lappend mix $function 1 ${base}_ASAP7_75t_$flavour $used
    }
}
set cluster_size 0
foreach {function count master used} $mix {
    incr cluster_size $count
}

# Count
# About 1% of the level's cells, in whole clusters.
set clusters [expr {max(1, round(0.01 * $cells / double($cluster_size)))}]
puts "spares: $cells cells, [llength $registers] registers, $clusters clusters of $cluster_size spares"

# Units
# Registers are grouped by the instance that holds them. Each unit's weight
# is its register count times its factor, and clusters are given out in
# proportion to the weights, at least one a unit, by largest remainder. At
# the top each ingress slice takes one cluster, and the hub's select
# registers and ring head weigh more, since a fix of the mapping lands
# there.
if {$level eq "lane"} {
    set units {
        "ingress FIFO" 1 {u_fifo.*}
        "row assembly and write addressing" 1 {u_writer.* write_data* bank_a_addr* bank_b_addr* bank_a_* bank_b_*}
        "read-address generator" 1 {u_reader.* bank_read*}
        "rotator" 1 {u_rotator.*}
        "pilot insertion" 1 {u_inserter.* u_pilot_gen.*}
        "ring node" 1 {u_ring_node.* broadcast_*}
    }
    set fixed {}
} else {
    set units {}
    set fixed {}
    for {set slice 0} {$slice < 8} {incr slice} {
        lappend units "ingress slice $slice" 0 [list u_slice$slice.*]
        lappend fixed "ingress slice $slice" 1
    }
    lappend units "crossbar select" 16 {u_xbar.select* u_xbar.rotation* u_xbar.trib_valid* u_xbar.trib_sfm*}
    lappend units "crossbar" 1 {u_xbar.*}
    lappend units "ring head" 3 {u_ring_head.*}
    lappend units "calendar" 1 {u_calendar.*}
    lappend units "reset control" 1 {u_reset_ctrl.*}
    lappend units "clock switch" 1 {u_clk_switch.*}
}

proc unit_of {name units} {
    set name [string map {\\ {}} $name]
    foreach {unit factor patterns} $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return {}
}

# Registers between the lowest and the highest macro edge stand in the
# channels between lane rows, which are for wires, so no cluster is
# anchored there.
set macro_low {}
set macro_high {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$macro_low eq {} || [$box yMin] < $macro_low} {
            set macro_low [$box yMin]
        }
        if {$macro_high eq {} || [$box yMax] > $macro_high} {
            set macro_high [$box yMax]
        }
    }
}

if {$macro_low ne {}} {
    set listing [open $reports/channels.tsv w]
    puts $listing "low_um\thigh_um"
    puts $listing [format "%.3f\t%.3f" [um $macro_low] [um $macro_high]]
    close $listing
}

set members [dict create]
set eligible [dict create]
foreach register $registers {
    set unit [unit_of [lindex $register 0] $units]
    if {$unit eq {}} {
        continue
    }
    dict lappend members $unit $register
    set y [lindex $register 2]
    if {$macro_low eq {} || $y < $macro_low || $y > $macro_high} {
        dict lappend eligible $unit $register
    }
}

set share [dict create]
set free $clusters
foreach {unit count} $fixed {
    dict set share $unit $count
    incr free -$count
}
set weights [dict create]
set total 0.0
foreach {unit factor patterns} $units {
    if {[dict exists $share $unit]} {
        continue
    }
    if {![dict exists $members $unit]} {
        spare_fail "no register of unit $unit"
    }
    set weight [expr {$factor * [llength [dict get $members $unit]]}]
    dict set weights $unit $weight
    set total [expr {$total + $weight}]
}
set given 0
dict for {unit weight} $weights {
    set count [expr {max(1, int(floor($free * $weight / $total)))}]
    dict set share $unit $count
    incr given $count
}
while {$given > $free} {
    set best {}
    set best_gap {}
    dict for {unit weight} $weights {
        set gap [expr {$free * $weight / $total - [dict get $share $unit]}]
        if {[dict get $share $unit] > 1 && ($best_gap eq {} || $gap < $best_gap)} {
            set best $unit
            set best_gap $gap
        }
    }
    if {$best eq {}} {
        spare_fail "$clusters clusters do not cover every unit"
    }
    dict incr share $best -1
    incr given -1
}
while {$given < $free} {
    set best {}
    set best_gap {}
    dict for {unit weight} $weights {
        set gap [expr {$free * $weight / $total - [dict get $share $unit]}]
        if {$best_gap eq {} || $gap > $best_gap} {
            set best $unit
            set best_gap $gap
        }
    }
    dict incr share $best
    incr given
}

# Places
# Within a unit, the clusters are the centres of a k-means split of its
# registers, and each cluster is anchored at the register nearest to its
# centre, so that it lands in the unit's own rows.
proc kmeans {points count} {
    set sorted [lsort -integer -index 1 [lsort -integer -index 2 $points]]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set point [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
        lappend centres [lrange $point 1 2]
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            lassign $point name x y
            set best 0
            set best_distance {}
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance eq {} || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $sums $index] sx sy n
            if {$n > 0} {
                lappend moved [list [expr {round($sx / double($n))}] [expr {round($sy / double($n))}]]
            } else {
                lappend moved [lindex $centres $index]
            }
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    set anchors {}
    foreach centre $centres {
        lassign $centre cx cy
        set best {}
        set best_distance {}
        foreach point $points {
            lassign $point name x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        lappend anchors $best
    }
    return $anchors
}

set plan {}
foreach {unit factor patterns} $units {
    if {![dict exists $eligible $unit]} {
        spare_fail "no register of unit $unit lies outside the channels"
    }
    foreach anchor [kmeans [dict get $eligible $unit] [dict get $share $unit]] {
        lappend plan [list $unit {*}$anchor]
    }
}

foreach item $plan {
    lassign $item unit anchor x y
    puts [format "spares: cluster at %.2f %.2f um in %s (%d registers there)" [um $x] [um $y] $unit \
        [llength [dict get $members $unit]]]
}

set listing [open $reports/plan.tsv w]
puts $listing "function\tspares_per_cluster\tmaster\tlevel_uses"
foreach {function count master used} $mix {
    puts $listing "$function\t$count\t$master\t$used"
}
close $listing
# Set and reset pins are tied high, every other input low. One tie cell
# drives at most 16 pins.
set tie_fanout 16
set low_pins 0
set high_pins 0
foreach {function count master used} $mix {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        spare_fail "no master $master"
    }
    foreach mterm [$lib_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {[$mterm getName] in {SETN RESETN}} {
            incr high_pins $count
        } else {
            incr low_pins $count
        }
    }
}
set ties [expr {($low_pins + $tie_fanout - 1) / $tie_fanout + ($high_pins + $tie_fanout - 1) / $tie_fanout}]
set planned_spares [expr {[llength $plan] * $cluster_size}]
set planned_ties [expr {[llength $plan] * $ties}]
puts "spares: plan of $planned_spares spares in [llength $plan] clusters, $planned_ties tie cells and nets,\
    [expr {$planned_spares + $planned_ties}] cells to add"
if {[info exists ::env(SPARE_PLAN_ONLY)]} {
    exit 0
}

# Cells and tie nets
set tie_lo TIELOx1_ASAP7_75t_$flavour
set tie_hi TIEHIx1_ASAP7_75t_$flavour

proc new_cell {master name} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        spare_fail "no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    if {$inst eq "NULL"} {
        spare_fail "cannot create $name"
    }
    lappend ::added $inst
    return $inst
}

# $(tie_pin INST PIN LEVEL CLUSTER) puts a pin on its cluster's tie net
proc tie_pin {iterm level prefix} {
    set key $prefix,$level
    if {![info exists ::tie_loads($key)] || $::tie_loads($key) >= $::tie_fanout} {
        set index [expr {[info exists ::tie_count($key)] ? $::tie_count($key) : 0}]
        set ::tie_count($key) [expr {$index + 1}]
        set suffix [expr {$level eq "lo" ? "lo" : "hi"}]
        set tie [new_cell [expr {$level eq "lo" ? $::tie_lo : $::tie_hi}] ${prefix}_tie$suffix$index]
        set net [odb::dbNet_create [ord::get_db_block] ${prefix}_$suffix$index]
        $net setSigType SIGNAL
        [$tie findITerm [expr {$level eq "lo" ? "L" : "H"}]] connect $net
        lappend ::tie_nets $net
        set ::tie_net($key) $net
        set ::tie_loads($key) 0
    }
    $iterm connect $::tie_net($key)
    incr ::tie_loads($key)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set ::added {}
set ::anchors {}
set ::tie_nets {}
set cluster_of [dict create]
set listing [open $reports/clusters.tsv w]
puts $listing "cluster\tunit\tanchor\tx_um\ty_um\tspares"
set number 0
foreach item $plan {
    lassign $item unit anchor x y
    set prefix [format spare_c%02d $number]
    set first [llength $::added]
    foreach {function count master used} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_cell $master ${prefix}_${function}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] in {SETN RESETN}} {
                    tie_pin $iterm hi $prefix
                } else {
                    tie_pin $iterm lo $prefix
                }
            }
        }
    }
    foreach inst [lrange $::added $first end] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set cluster_of [$inst getName] $number
    }
    puts $listing [format "%02d\t%s\t%s\t%.3f\t%.3f\t%d" $number $unit [string map {\\ {}} $anchor] \
        [um $x] [um $y] [expr {$cluster_size}]]
    lappend ::anchors [list $number $x $y [expr {[llength $::added] - $first}]]
    incr number
}
close $listing

# Room
# Around each anchor the box grows until whole runs of fillers there hold
# the cluster's cells, widest first, with a quarter to spare. Only the
# fillers of the runs that are used are taken out.
set fill_masters $::env(FILL_CELLS)
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters || [[$inst getMaster] isFiller]} {
        lassign [$inst getLocation] fx fy
        dict lappend rows $fy [list $fx [[$inst getMaster] getWidth] $inst]
    }
}
set runs {}
dict for {fy fillers} $rows {
    set run {}
    set run_end {}
    foreach filler [lsort -integer -index 0 $fillers] {
        lassign $filler fx width inst
        if {$run_end ne {} && $fx != $run_end} {
            lappend runs [list $fy {*}[lindex $run 0] $run_end [lrange $run 1 end]]
            set run {}
        }
        if {[llength $run] == 0} {
            set run [list $fx]
        }
        lappend run $inst
        set run_end [expr {$fx + $width}]
    }
    if {[llength $run] > 0} {
        lappend runs [list $fy {*}[lindex $run 0] $run_end [lrange $run 1 end]]
    }
}

# First fit, widest cell first, into the runs nearest to the anchor first;
# gives the indices of the runs used, or nothing when a cell finds no room
proc fits {widths spaces distances} {
    set order [lsort -integer -increasing -indices $distances]
    set left $spaces
    set used [dict create]
    foreach width [lsort -integer -decreasing $widths] {
        set placed 0
        foreach index $order {
            if {[lindex $left $index] >= $width} {
                lset left $index [expr {[lindex $left $index] - $width}]
                dict set used $index 1
                set placed 1
                break
            }
        }
        if {!$placed} {
            return {}
        }
    }
    return [dict keys $used]
}

set used_runs [dict create]
foreach anchor $::anchors {
    lassign $anchor number x y count
    set widths {}
    foreach inst $::added {
        if {[dict get $cluster_of [$inst getName]] == $number} {
            lappend widths [expr {round(1.25 * [[$inst getMaster] getWidth])}]
        }
    }
    set half_width [expr {2 * $dbu}]
    set half_height [expr {round(0.6 * $dbu)}]
    while 1 {
        set chosen {}
        set spaces {}
        set distances {}
        foreach run $runs {
            lassign $run fy start run_end insts
            if {abs($fy - $y) <= $half_height && $start >= $x - $half_width && $run_end <= $x + $half_width
                && ![dict exists $used_runs $fy,$start]} {
                lappend chosen $run
                lappend spaces [expr {$run_end - $start}]
                lappend distances [expr {abs(($start + $run_end) / 2 - $x) + abs($fy - $y)}]
            }
        }
        set used [fits $widths $spaces $distances]
        if {[llength $used] > 0} {
            break
        }
        if {$half_width > 40 * $dbu} {
            spare_fail "no room for cluster $number near [um $x] [um $y] um"
        }
        set half_width [expr {round(1.5 * $half_width)}]
        set half_height [expr {round(1.5 * $half_height)}]
    }
    foreach index $used {
        set run [lindex $chosen $index]
        dict set used_runs [lindex $run 0],[lindex $run 1] $run
    }
}
set removed_fill 0
dict for {key run} $used_runs {
    foreach inst [lindex $run 3] {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "spares: $removed_fill filler cells in [dict size $used_runs] runs taken out around [llength $::anchors] clusters"

# Legalization with every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moves {}
foreach anchor $::anchors {
    lassign $anchor number x y
    foreach inst $::added {
        if {[dict get $cluster_of [$inst getName]] == $number} {
            lassign [$inst getLocation] px py
            lappend moves [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        }
    }
}
puts [format "spares: %d cells placed, up to %.2f um from their anchor" [llength $::added] [tcl::mathfunc::max {*}$moves]]

# Routing of the tie nets
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 30 -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $fill_masters
global_connect
check_placement -verbose

# The spares and their nets stay as they are until a fix takes them.
foreach inst $::added {
    $inst setDoNotTouch 1
}
foreach net $::tie_nets {
    $net setDoNotTouch 1
}
write_db $::env(SPARE_DB_OUT)
puts "spares: [llength $::added] cells added, [llength $::tie_nets] tie nets routed"
if {[llength $::added] != $planned_spares + $planned_ties || [llength $::tie_nets] != $planned_ties} {
    spare_fail "the plan was [expr {$planned_spares + $planned_ties}] cells and $planned_ties tie nets"
}
