# Flat timing of the top with all eight lanes, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
set start [clock seconds]

proc fail {text} {
    puts "FAIL flat timing: $text"
    exit 1
}

# Outputs are written under temporary names and renamed at the end, so that
# a session that stops early leaves none behind.
set outputs {summary.txt endpoints.tsv tributaries.tsv arrivals.tsv lane_pins.tsv paths.rpt}
file mkdir $out
foreach name $outputs {
    file delete -force $out/$name $out/$name.part
}

# The top and its lanes, with the mode's constraints
source [file join [file dirname [info script]] .. flow common flat_design.tcl]
if {[catch {read_flat_design $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_LANE_NETLIST) $::env(FLAT_LANE_SPEF) $sdc} lanes]} {
    fail $lanes
}

# The lanes' own exceptions
# The top's SDC names the pairs of clocks that meet at the top. Inside the
# lanes the ingress status also crosses from fec_clk to ring_clk in the
# functional modes, and in shift the scan cells' D pins are not held, since
# SE at 1 makes every scan cell store SI. Each lane's SDC of the mode holds
# these lines, which are applied to all eight; the top's SDC covers the top's
# own scan cells.
set lane_sdc [file join [file dirname $sdc] fmap_lane_$mode.sdc]
if {$mode ne "shift"} {
    set promoted {
        {set_max_delay 1000 -ignore_clock_latency -from [get_clocks fec_clk] -to [get_clocks ring_clk]}
        {set_max_delay 1000 -ignore_clock_latency -from [get_clocks fec_clk] -to [get_clocks ring_clk]}
        {set_false_path -hold -from [get_clocks fec_clk] -to [get_clocks ring_clk]}
        {set_false_path -hold -from [get_clocks fec_clk] -to [get_clocks ring_clk]}
    }
} else {
    set promoted {
        {set scan_cells [get_cells -of_objects [get_pins */SE]]}
        {}
        {set_false_path -hold -from [all_registers -clock_pins] -to [get_pins -of_objects $scan_cells -filter "lib_pin_name == D"]}
        {foreach lane $lanes {
            current_instance $lane
            set scan_cells [get_cells -of_objects [get_pins */SE]]
            if {[llength $scan_cells] == 0} {
                fail "$lane has no scan cell"
            }
            set_false_path -hold -from [all_registers -clock_pins] \
                -to [get_pins -of_objects $scan_cells -filter "lib_pin_name == D"]
            current_instance
        }}
    }
}
if {![file isfile $lane_sdc]} {
    fail "$lane_sdc is missing"
}
set handle [open $lane_sdc]
set lane_lines [split [read $handle] "\n"]
close $handle
foreach {line command} $promoted {
    if {[lsearch -exact $lane_lines $line] < 0} {
        fail "$lane_sdc no longer holds: $line"
    }
    eval $command
}

set scenes [sta::scenes]
if {[llength $scenes] != 1} {
    fail "the session has [llength $scenes] scenes, not one"
}
set scene [[lindex $scenes 0] name]

# Arrivals at a pin by clock, from report_arrival. Latencies are the
# arrivals less the time of the source edge that launched them.
proc arrivals {pin scene {latency 1}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set found {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line \
                  all name source rise_early rise_late fall_early fall_late]} {
            fail "cannot read the arrival at [get_full_name $pin]: $line"
        }
        set shift 0.0
        if {$latency} {
            set waveform [[get_clocks $name] waveform]
            set shift [sta::time_sta_ui [lindex $waveform [expr {$source eq "^" ? 0 : 1}]]]
        }
        foreach key {rise_early rise_late fall_early fall_late} {
            set value [set $key]
            if {$value eq "---"} {
                continue
            }
            if {![string is double -strict $value]} {
                fail "cannot read the arrival at [get_full_name $pin]: $line"
            }
            dict lappend found $name $key [expr {$value - $shift}]
        }
    }
    return $found
}

# Earliest or latest of one edge and side
proc edge_time {found clock key} {
    if {![dict exists $found $clock $key]} {
        return ""
    }
    set values [dict get $found $clock $key]
    return [expr {[string match *early $key] ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

# Slack
set summary [open $out/summary.txt.part w]
foreach {check side} {setup -max hold -min} {
    set wns [worst_slack $side -scene $scene]
    set tns [total_negative_slack $side -scene $scene]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
        fail "no $check slack in $mode at $corner"
    }
    if {$wns > 1e6} {
        fail "no constrained $check path in $mode at $corner"
    }
    set verdict [expr {$wns < 0 ? "FAIL" : "ok  "}]
    set line [format "%s %-6s %-5s %-5s WNS %9.2f ps  TNS %12.2f ps" $verdict $mode $corner $check $wns $tns]
    puts $line
    puts $summary $line
}
close $summary

# One path as fields: slack, endpoint, its cell, its clock, startpoint and
# its clock. A point that the timer cannot name stops the check.
proc path_fields {path what} {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        fail "no slack on the $what path"
    }
    set fields [list [format %.2f $slack]]
    foreach side {endpoint startpoint} {
        set pin [get_property $path $side]
        if {$pin eq "" || [catch {get_full_name $pin} name] || $name eq ""} {
            fail "the $what path has a $side without a pin"
        }
        set clock [get_property $path ${side}_clock]
        set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
        if {$side eq "endpoint"} {
            if {[llength [get_ports -quiet $name]] == 1} {
                set cell port
            } elseif {[catch {get_property [get_cells -of_objects $pin] ref_name} cell] || $cell eq ""} {
                fail "cannot read the cell of $name on the $what path"
            }
            lappend fields $name $cell $clock_name
        } else {
            lappend fields $name $clock_name
        }
    }
    return $fields
}

# Every failing endpoint with its worst path
set endpoint_file [open $out/endpoints.tsv.part w]
puts $endpoint_file "mode\tcorner\tcheck\tslack_ps\tendpoint\tcell\tend_clock\tstartpoint\tstart_clock"
foreach {check side} {setup max hold min} {
    set failing 0
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set fields [path_fields $path "$check"]
        if {[lindex $fields 0] >= 0} {
            continue
        }
        puts $endpoint_file [join [concat $mode $corner $check $fields] \t]
        incr failing
    }
    puts "$mode $corner: $failing endpoints short of $check"
}
close $endpoint_file

# Worst setup and hold path of every tributary output
set trib_file [open $out/tributaries.tsv.part w]
puts $trib_file "mode\tcorner\tport\tsetup_ps\thold_ps\thold_startpoint\thold_start_clock"
set tributaries [lsort -dictionary [lmap port [get_ports trib*] {get_full_name $port}]]
if {[llength $tributaries] != 2056} {
    fail "the top has [llength $tributaries] tributary outputs, not 2056"
}
foreach port $tributaries {
    set row [list $mode $corner $port]
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -scenes $scene -path_delay $side -to [get_ports $port] \
                       -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] != 1} {
            fail "no $check path to $port in $mode at $corner"
        }
        set fields [path_fields [lindex $paths 0] "$check path to $port"]
        lappend row [lindex $fields 0]
    }
    lappend row {*}[lrange $fields 4 5]
    puts $trib_file [join $row \t]
}
close $trib_file

with_output_to_variable paths [list report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1]
with_output_to_variable hold_paths [list report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1]
set report [open $out/paths.rpt.part w]
puts $report $paths
puts $report $hold_paths
close $report

# Clock arrival at every register clock pin
set arrival_file [open $out/arrivals.tsv.part w]
puts $arrival_file "mode\tcorner\tclock\tedge\tearly_ps\tlate_ps\tcell\tpin"
set count 0
set unclocked 0
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach {edge pins} [list rise [all_registers -edge_triggered -rise_clock $name -clock_pins] \
                              fall [all_registers -edge_triggered -fall_clock $name -clock_pins]] {
        foreach pin $pins {
            set found [arrivals $pin $scene]
            set early [edge_time $found $name ${edge}_early]
            set late [edge_time $found $name ${edge}_late]
            if {$early eq "" || $late eq ""} {
                incr unclocked
                continue
            }
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            puts $arrival_file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" \
                $mode $corner $name $edge $early $late $cell [get_full_name $pin]]
            incr count
        }
    }
}
close $arrival_file
if {$count == 0} {
    fail "no register clock pin has an arrival in $mode at $corner"
}
puts "$mode $corner: arrivals at $count register clock pins, $unclocked without an arrival of their clock"

# Both edges at the first cells behind each lane clock pin, as times within
# the period
set pulses [open $out/lane_pins.tsv.part w]
puts $pulses "mode\tcorner\tlane\tport\tclock\tperiod_ps\trise_early_ps\trise_late_ps\tfall_early_ps\tfall_late_ps\tpin"
foreach lane $lanes {
    foreach port {lane_clk fec_clk ring_clk} {
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$port]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        if {[llength $loads] == 0} {
            fail "nothing inside $lane is driven by its $port pin"
        }
        foreach pin $loads {
            set found [arrivals $pin $scene 0]
            foreach name [dict keys $found] {
                set edges [lmap key {rise_early rise_late fall_early fall_late} {edge_time $found $name $key}]
                if {"" in $edges} {
                    continue
                }
                set period [get_property [get_clocks $name] period]
                puts $pulses [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s" \
                    $mode $corner $lane $port $name $period {*}$edges [get_full_name $pin]]
            }
        }
    }
}
close $pulses

# Outputs under their own names
foreach name $outputs {
    file rename -force $out/$name.part $out/$name
}
puts "$mode $corner: done in [expr {[clock seconds] - $start}] s"
