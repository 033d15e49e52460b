# Clock arrivals by root and group on the routed top and its lanes, for the clock match

set mode $::env(TOP_MATCH_MODE)
set corner $::env(TOP_MATCH_CORNER)
set out $::env(TOP_MATCH_OUT)

proc fail {text} {
    puts "FAIL clock match timing: $text"
    exit 1
}

file delete -force $out $out.part

# The top and its lanes, the top's parasitics extracted as the sign-off
# extracts them and the lanes' from their hand-off
source [file join [file dirname [info script]] .. common flat_design.tcl]
if {[catch {read_flat_design $::env(TOP_LIBS) $::env(TOP_MATCH_NETLIST) $::env(TOP_MATCH_SPEF) \
                $::env(TOP_MATCH_LANE_NETLIST) $::env(TOP_MATCH_LANE_SPEF) $::env(TOP_MATCH_SDC)} lanes]} {
    fail $lanes
}

# Register clock pins by cell
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latches [get_full_name [get_cells -of_objects $pin]] 1
}

# Registers of each root
# The walk follows every cell of a root's tree, the lanes' trees and clock
# gates included, from the output of its test mux down to register clock
# pins. Banks and latches end the walk but count in no group.
set roots {lane u_lane_clk_mux fec u_fec_clk_mux ring u_ring_clk_mux}
set root_of {}
foreach {root mux} $roots {
    set queue [list [get_nets -of_objects [get_pins $mux.u_merge/Y]]]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1

            # A lane's clock pin leads to the net of the same name inside it.
            if {[get_property $pin is_hierarchical]} {
                lappend queue {*}[get_nets -quiet $name]
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $registers $cell]} {
                if {[dict get $registers $cell] eq $name && ![string match u_bank* $cell]} {
                    if {[dict exists $root_of $cell]} {
                        fail "$cell is reached from two roots"
                    }
                    dict set root_of $cell $root
                }
                continue
            }
            if {[dict exists $latches $cell]} {
                continue
            }
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                lappend queue {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
}

# A group is the top's own registers of a root or one lane's.
proc group_of {cell} {
    set head [lindex [split $cell /] 0]
    if {[string match u_lane* $head] && [string first / $cell] > 0} {
        return $head
    }
    return top
}

# Arrivals in ps of the rising clock edge, early and late
proc rise_arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin] in $::mode at $::corner"
    }
    return [list $early $late]
}

set table [open $out.part w]
puts $table "kind\troot\tgroup\tname\tcount\tearly_ps\tlate_ps\tearly_min_ps\tlate_max_ps"

# Register groups
set groups {}
dict for {cell root} $root_of {
    lassign [rise_arrivals [get_pins [dict get $registers $cell]]] early late
    dict lappend groups [list $root [group_of $cell]] [list $early $late]
}
foreach {root mux} $roots {
    foreach group [concat top $lanes] {
        if {![dict exists $groups [list $root $group]]} {
            fail "no register of $group on the $root root"
        }
        set values [dict get $groups [list $root $group]]
        set earlies [lmap value $values {lindex $value 0}]
        set lates [lmap value $values {lindex $value 1}]
        puts $table [format "group\t%s\t%s\t-\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $root $group [llength $values] \
            [expr {[tcl::mathop::+ {*}$earlies] / [llength $earlies]}] \
            [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
            [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
    }
}
set unreached {}
foreach cell [dict keys $registers] {
    if {![dict exists $root_of $cell] && ![string match u_bank* $cell]} {
        lappend unreached $cell
    }
}
puts "Registers on no root: [lsort $unreached]"

# Each lane's three clock pins, at the first cells behind them
foreach lane $lanes {
    foreach {root port} {lane lane_clk fec fec_clk ring ring_clk} {
        set earlies {}
        set lates {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$port]] {
            if {[get_property $pin direction] eq "input" && [string match $lane/* [get_full_name $pin]]} {
                lassign [rise_arrivals $pin] early late
                lappend earlies $early
                lappend lates $late
            }
        }
        if {[llength $earlies] == 0} {
            fail "nothing inside $lane is driven by its $port pin"
        }
        puts $table [format "pin\t%s\t%s\t%s\t%d\t-\t-\t%.3f\t%.3f" $root $lane $port [llength $earlies] \
            [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
    }
}

# Delay cells of the scan clock's branches and of the top's lane-clock tap
foreach inst [get_cells -quiet {scan_clk_delay_* lane_clk_delay*}] {
    set name [get_full_name $inst]
    if {[regexp {^scan_clk_delay_u_(lane|fec|ring)_clk_mux} $name -> root]} {
        set group scan
    } else {
        set root lane
        set group top
    }
    set input [lindex [rise_arrivals [get_pins $name/A]] 1]
    set output [lindex [rise_arrivals [get_pins $name/Y]] 1]
    puts $table [format "cell\t%s\t%s\t%s\t1\t-\t%.3f\t-\t%.3f" $root $group $name [expr {$output - $input}] $output]
}

# Worst slack by the roots of the launching and the capturing register, the
# top's registers on the lane clock apart from the lanes'
proc branch {cell} {
    set root [dict get $::root_of $cell]
    if {$root eq "lane" && [group_of $cell] eq "top"} {
        return lane_top
    }
    return $root
}
# In the functional modes the roots carry clocks of their own, and only the
# pairs with the top's lane-clock registers are kept.
foreach {check side} {setup max hold min} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 \
                          -slack_max 100] {
        set from [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
        set to [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
        if {![dict exists $root_of $from] || ![dict exists $root_of $to]} {
            continue
        }
        set key [list [branch $from] [branch $to]]
        if {$mode ne "shift" && "lane_top" ni $key} {
            continue
        }
        set slack [get_property $path_end slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack "$from -> $to"]
        }
    }
    dict for {key value} $worst {
        lassign $key from to
        lassign $value slack path
        puts $table [format "%s\t%s\t%s\t%s\t1\t-\t%.3f\t-\t-" $check $from $to $path $slack]
    }
}
close $table
file rename $out.part $out

puts [format "Clock match timing %s %s: %d registers on the three roots, %d on none" \
    $mode $corner [dict size $root_of] [llength $unreached]]
