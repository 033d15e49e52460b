# Lane pins by edge

# The flow sources this file inside a proc, so the procs below take what
# they need from the database themselves.
proc die_size {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}
lassign [die_size] die_width die_height
set inset 0.096

proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Spreads pins evenly over part of an edge, each on a track of its layer.
proc spread_pins {names edge layer from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    lassign [die_size] die_width die_height
    set inset 0.096
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge eq "north" || $edge eq "south"} {
        lassign [$grid getGridPatternX 0] origin count step
        set size {0.024 0.192}
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set size {0.192 0.024}
    }
    set origin [expr {double($origin) / $dbu}]
    set step [expr {double($step) / $dbu}]
    set pitch [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        set along [expr {$origin + round(($along - $origin) / $step) * $step}]
        switch $edge {
            north {set location [list $along [expr {$die_height - $inset}]]}
            south {set location [list $along $inset]}
            west {set location [list $inset $along]}
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Bank interface on the east edge
# The banks are taller than the lane, so the pins keep the SRAM pins' order
# but not their heights, and the top jogs each net across the channel.
set tile [file join $::env(PROJECT_ROOT) flow tile.py]
foreach {name y} [exec $::env(PYTHON_EXE) $tile bank-pins --netlist $::env(LANE_NETLIST)] {
    place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $inset}] $y] \
        -pin_size {0.192 0.024} -force_to_die_boundary
}

# FIFO write side on the north edge
set north [concat \
    [lrange [port_bits in_data*] 0 127] \
    in_valid in_last in_ready fec_clk in_stop in_busy \
    [lrange [port_bits in_data*] 128 255]]
spread_pins $north north M5 1.0 [expr {$die_width - 1.0}]

# Egress, calendar broadcast and bank_ready on the south edge
set south [concat \
    [lrange [port_bits eg_label*] 0 127] \
    [port_bits cal_*] bank_ready eg_valid eg_sfm \
    [lrange [port_bits eg_label*] 128 255]]
spread_pins $south south M5 1.0 [expr {$die_width - 1.0}]

# Ring, clocks, resets, scan and lane_id on the west edge
# M6 is left to the supply straps, so the west pins stay on M4.
set ring_in [concat ring_in_valid [port_bits ring_in_flit*] ring_in_ready]
set ring_out [concat ring_out_valid [port_bits ring_out_flit*] ring_out_ready]
set middle [concat \
    lane_clk ring_clk rst_dsp_n rst_ring_n [port_bits lane_id*] \
    scan_en scan_mode [port_bits scan_in*] [port_bits scan_out*]]
set third [expr {$die_height / 3.0}]
spread_pins $ring_out west M4 1.0 $third
spread_pins $middle west M4 $third [expr {2 * $third}]
spread_pins $ring_in west M4 [expr {2 * $third}] [expr {$die_height - 1.0}]

# Every port must have been placed above
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        utl::error FLW 1 "pin [$bterm getName] has no place"
    }
}
