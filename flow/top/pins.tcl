# Top pins by edge

array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_bits {pattern} {
    set names {}
    foreach port [get_ports -quiet $pattern] {
        lappend names [get_full_name $port]
    }
    if {$names eq {}} {
        utl::error FLW 20 "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# One pin on the track of its layer nearest a place along an edge. It is
# fixed, so that the flow's pin placer leaves it where it is.
proc pin_on_track {name edge layer along} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    if {$edge in {north south}} {
        lassign [$grid getGridPatternX 0] origin count step
        set size [list $width [expr {8 * $width}]]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set size [list [expr {8 * $width}] $width]
    }
    set origin [expr {double($origin) / $dbu}]
    set step [expr {double($step) / $dbu}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    switch $edge {
        north {set location [list $along $die_height]}
        south {set location [list $along 0]}
        west {set location [list 0 $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location \
        -pin_size $size -force_to_die_boundary
}

# Pins spread evenly over a band of an edge, taking the layers in turn
proc spread_pins {names edge layers from to} {
    set pitch [expr {double($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        pin_on_track $name $edge $layer [expr {$from + ($index + 0.5) * $pitch}]
        incr index
    }
}

# North: encoder lanes
# Row 0 takes the strip above its side channel, and rows 1 and 2 their
# parts of the bank column, in row order from the lane out.
proc encoder_pins {lane} {
    set data [port_bits s_axis${lane}_tdata*]
    return [concat [lrange $data 0 127] \
        s_axis${lane}_tvalid s_axis${lane}_tlast s_axis${lane}_tready \
        [lrange $data 128 255]]
}

for {set lane 0} {$lane < 6} {incr lane} {
    spread_pins [encoder_pins $lane] north {M5 M7} {*}$floorplan(north_band,$lane)
}

# Row 3 would turn all its ingress into the channel above it. The pins of
# its westmost bits, by the places of the lane's own pins, go right above
# those pins, so that these bits come straight down over the lanes on M7.
# The rest keep the bank column and take the band east of the lane. TREADY
# has no lane pin and follows TLAST.
foreach lane {6 7} {
    set inst [$block findInst u_lane$lane]
    set master [$inst getMaster]
    set lane_x [lindex $floorplan(lane,$lane) 0]
    set names [encoder_pins $lane]
    set places {}
    foreach name $names {
        if {[regexp {_tdata\[([0-9]+)\]$} $name -> bit]} {
            set pin "in_data\[$bit\]"
        } elseif {[regexp {_tvalid$} $name]} {
            set pin in_valid
        } elseif {[regexp {_tlast$} $name]} {
            set pin in_last
        } else {
            lappend places [expr {[lindex $places end] + 0.064}]
            continue
        }
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            utl::error FLW 22 "lane pin $pin of $name is missing"
        }
        set box [$mterm getBBox]
        lappend places [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    set order [lsort -real -indices $places]
    set over [expr {round($floorplan(row3_over_lanes) * [llength $names])}]
    set index 0
    foreach position [lrange $order 0 [expr {$over - 1}]] {
        pin_on_track [lindex $names $position] north [lindex {M5 M7} [expr {$index % 2}]] \
            [lindex $places $position]
        incr index
    }
    set rest [lmap position [lrange $order $over end] {lindex $names $position}]
    spread_pins $rest north {M5 M7} {*}$floorplan(north_band,$lane)
    puts "Row 3 lane $lane: $over encoder pins above the lane, [llength $rest] beside it"
}

# The encoder clock enters at the north centre, between the two columns.
spread_pins {rst_fec_n fec_clk} north {M5} {*}$floorplan(north_band,centre)

# South: tributaries
# Symbols 0 to 31 of every tributary leave under the west column and
# symbols 32 to 63 under the east column.
set west {}
set east {}
for {set trib 0} {$trib < 4} {incr trib} {
    set label [port_bits trib${trib}_label*]
    lappend west {*}[lrange $label 0 255]
    lappend east {*}[lrange $label 256 511]
}
spread_pins $west south {M5 M7} {*}$floorplan(south_band,west)
spread_pins $east south {M5 M7} {*}$floorplan(south_band,east)

# Lane clocks, superframe sync and the tributaries' flags at the centre
set centre [concat \
    trib0_valid trib0_sfm trib1_valid trib1_sfm \
    rst_dsp_n dsp_clk_a dsp_clk_b sf_sync \
    trib2_valid trib2_sfm trib3_valid trib3_sfm]
spread_pins $centre south {M5} {*}$floorplan(south_band,centre)

# West: ring and scan beside the hub
set ring_out [concat ring_out_valid [port_bits ring_out_flit*] ring_out_ready]
set ring_in [concat ring_in_valid [port_bits ring_in_flit*] ring_in_ready]
set scan [concat scan_clk scan_en scan_mode [port_bits scan_in*] [port_bits scan_out*]]
set names [concat $ring_out $ring_in ring_clk rst_ring_n $scan]
spread_pins $names west {M4} {*}$floorplan(west_band)

# Every port must have been placed above
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        utl::error FLW 21 "pin [$bterm getName] has no place"
    }
}
