# Hold in scan shift, before routing
# In shift one scan clock reaches all three roots, so the chains and the
# paths between the trees have hold checks that the functional modes cut.
# They are repaired here with the shift constraints alone. The top repairs
# one corner a session, as sign-off times them: with both corners in one
# session its port budgets, which count from the mean clock arrival, mixed
# the corners, and the repair padded 2,000 tributary outputs that meet hold
# at each corner. The lane's ports count from the clock at its pin, and it
# repairs both corners in one session (timing_session.tcl).
#
# The level gives DB, DB_OUT, SDC, the libraries, DONT_USE and HOLD_MARGIN,
# and may give SIGNAL_LAYERS (the estimated signal wires' layers),
# SCAN_IN_DELAY (a delay cell put beside each scan input until it meets hold)
# and KEEP_SHIFT_CELLS (1 keeps the delay and hold cells from later sizing).
source [file join [file dirname [info script]] timing_session.tcl]
set_wire_rc -clock -layer M5
if {[level_has SIGNAL_LAYERS]} {
    set_wire_rc -signal -layers [level_env SIGNAL_LAYERS]
}
estimate_parasitics -placement
set_dont_use [level_env DONT_USE]
set hold_margin [level_env HOLD_MARGIN]
report_worst_slack -min -digits 1

# Worst hold slack of the paths from a port
proc port_hold_slack {port} {
    set worst 1e9
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Scan inputs
# At the top the tester drives scan_in against the clock at the pin, and the
# first flop of each chain sits down the lane clock's tree, about 750 ps
# later at the slow corner. Each scan input gets delay cells beside its pin
# until it meets hold with the margin, so that the repair below only has the
# skew between neighbours on the chains left to cover. The platform bars the
# delay cells from the repairs, so they are placed by name.
if {[level_has SCAN_IN_DELAY]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set delay_cell [level_env SCAN_IN_DELAY]
    set inserted 0
    foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
        set bterm [$block findBTerm $port]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [expr {double([$box xMax]) / $dbu + 1.0}] [expr {double([$box yMin]) / $dbu}]]
        set slack [port_hold_slack $port]
        set count 0
        while {$slack < $hold_margin && $count < 40} {
            set net [get_nets -of_objects [get_ports $port]]
            insert_buffer -net $net -buffer_cell $delay_cell -location $location \
                -buffer_name scan_in_delay -net_name scan_in_delay
            incr count
            estimate_parasitics -placement
            set slack [port_hold_slack $port]
        }
        incr inserted $count
        puts [format "Scan input %s: %d delay cells, hold slack %.1f ps" $port $count $slack]
    }
    puts "Scan inputs: $inserted delay cells"
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -min -digits 1
}

# Chains and the paths between the trees
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# At the top the delay and hold cells of shift are kept as they stand. The
# repairs that follow time 1.6T mode, where these paths have room, and their
# sizing turned the scan inputs' HB4 cells into BUFx2 and downsized the hold
# buffers between the roots: shift hold at the fast corner came out 58.6 ps
# short at scan_in[1] and 99 ends short in all (second whole sign-off).
if {[level_env KEEP_SHIFT_CELLS 0]} {
    set kept 0
    foreach inst [get_cells -quiet {scan_in_delay* hold*}] {
        set_dont_touch $inst
        incr kept
    }
    puts "Shift cells kept: $kept"
}

write_db [level_env DB_OUT]
