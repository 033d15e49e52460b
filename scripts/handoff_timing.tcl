# Port slacks of a level on its hand-off views, one mode and corner a session
# With HANDOFF_RESOLVED set, the session reads the committed constraints as
# the sign-off does and also writes them resolved for the corner. Otherwise
# HANDOFF_SDC is a resolved file, read alone.
# It runs in OpenROAD, whose timer the sign-off uses, and not in the
# place-and-route tool. That tool's timer picks other reference registers and
# counts an output delay from its reference pin's early arrival, so its port
# slacks differ from the sign-off's by up to 30 ps.

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
set slacks $::env(HANDOFF_SLACKS)
set resolving [info exists ::env(HANDOFF_RESOLVED)]

proc fail {text} {
    puts "FAIL hand-off timing: $text"
    exit 1
}

# Inputs
foreach path [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) [list $::env(HANDOFF_NETLIST) $spef $sdc]] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}
foreach path [list $slacks [expr {$resolving ? $::env(HANDOFF_RESOLVED) : ""}]] {
    if {$path ne ""} {
        file delete -force $path $path.part
    }
}

# Views
# The timer links a netlist only to cells that have a LEF, which carries no
# timing.
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# Constraints
# The committed file takes the clocks' mean arrival while it is read, so the
# parasitics come first. They are read again after it, because a load set
# after an arrival was asked for is timed wrongly until then.
if {$resolving} {
    read_spef $spef
    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    read_sdc $sdc
    read_spef $spef
}

# Port slacks
# A clock port's slack is that of its whole domain, and a port held by case
# analysis or left unconnected has none (the timer gives an unconnected input
# its arrival, negated), so these are marked and left to the reader.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
set lines {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} {
        set kind clock
    } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        set kind constant
    } elseif {[set net [get_nets -quiet $name]] eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
        set kind unconnected
    } else {
        set kind [get_property $port direction]
    }
    lappend lines [join [list $name $kind [get_property $port slack_max] [get_property $port slack_min]] \t]
}
if {![llength $lines]} {
    fail "$design has no ports"
}
set handle [open $slacks.part w]
puts $handle [join [lsort $lines] \n]
close $handle

if {!$resolving} {
    file rename -force $slacks.part $slacks
    puts "wrote the port slacks of [llength $lines] ports"
    exit 0
}

# Resolved constraints
# Each reference pin stands for the clock's mean arrival. The timer counts an
# input or output delay from the pin's late arrival for setup (-max) and its
# early one for hold (-min), so the resolved delay adds that arrival to an
# input delay and takes it from an output delay, against the clock's edge at
# its port.
proc rise_arrivals {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+) } [string trim $line] all name early late]
            && $name eq $clock} {
            return [list $early $late]
        }
    }
    fail "no rising arrival of $clock at [get_full_name $pin]: $text"
}

set handle [open $sdc]
set source_lines [split [string trimright [read $handle] \n] \n]
close $handle

set references {}
set resolved {}
set count 0
foreach line $source_lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line all variable clock]} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            fail "$clock has no reference pin: is its tree in the netlist?"
        }
        set pin [lindex $words $at+1]
        dict set references $variable [list $clock [get_full_name $pin] {*}[rise_arrivals $pin $clock]]
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $line \
             all indent command variable side value rest]} {
        if {![dict exists $references $variable] || ![string is double -strict $value]} {
            fail "cannot resolve line: $line"
        }
        lassign [dict get $references $variable] clock pin early late
        set arrival [expr {$side eq "max" ? $late : $early}]
        set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        lappend resolved [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $delay $rest]
        incr count
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|-reference_pin|\{\*\}\$} $line]} {
        fail "cannot resolve line: $line"
    }
    lappend resolved $line
}
if {![dict size $references]} {
    fail "$sdc names no reference register"
}

set title [lindex $resolved 0]
if {![regsub { \(ps, fF\)$} $title " at the $corner corner (ps, fF)" title]} {
    fail "the first line of $sdc is not its title: $title"
}
set header [list $title \
    "# Generated by scripts/handoff_timing.tcl from $sdc," \
    "# on the final netlist with the $corner SPEF. Edit the source file instead." \
    "#" \
    "# The source file counts each port budget from the clock's mean arrival at" \
    "# the registers, as the arrival at one register clock pin near the mean." \
    "# Here every port delay counts from the clock's edge at its port. The" \
    "# reference's late arrival is added to each -max input delay and its early" \
    "# arrival to each -min, and each is taken from the output delays alike." \
    "#" \
    "# Reference registers (arrival from the clock's edge, ps)"]
dict for {variable reference} $references {
    lassign $reference clock pin early late
    lappend header [format "#   %-10s early %8.3f  late %8.3f  %s" $clock $early $late $pin]
}

set footer [list "" \
    "# Analysis" \
    "# The clock trees are in the netlist, so every clock is propagated, and the" \
    "# early and late derates above apply together." \
    "set_propagated_clock \[all_clocks\]" \
    "set_operating_conditions -analysis_type on_chip_variation"]

set handle [open $::env(HANDOFF_RESOLVED).part w]
puts $handle [join [concat $header [lrange $resolved 1 end] $footer] \n]
close $handle
file rename -force $slacks.part $slacks
file rename -force $::env(HANDOFF_RESOLVED).part $::env(HANDOFF_RESOLVED)
puts "resolved $count port delays against [dict size $references] reference registers"
