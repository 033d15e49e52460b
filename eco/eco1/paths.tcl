# Paths of the ECO's registers at one corner, on the sign-off's extraction
# Into each changed register's D pin, and out of every crossbar select
# register to the 2,048 output muxes' registers, setup and hold.
source $::env(TOP_FLOW_DIR)/../common/timing_session.tcl
read_spef $::env(ECO_SPEF)

proc slack_of {paths} {
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

set registers {}
set table [open $::env(ECO_PLAN_TABLE)]
foreach line [split [read $table] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "changed"} {
        lappend registers [file dirname $name]
    }
}
close $table
if {[llength $registers] == 0} {
    puts "FAIL ECO paths: the plan lists no changed register"
    exit 1
}

set out [open $::env(ECO_PATHS_OUT) w]
puts $out "group\tregister\tsetup_ps\thold_ps"

# Into the changed registers
foreach name $registers {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        puts "FAIL ECO paths: no register $name"
        exit 1
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set setup [slack_of [find_timing_paths -to $pin -path_delay max]]
    set hold [slack_of [find_timing_paths -to $pin -path_delay min]]
    puts $out "into\t$name\t$setup\t$hold"
}

# Out of the select registers
set selects [get_cells -quiet {u_xbar.select*}]
if {[llength $selects] != 32} {
    puts "FAIL ECO paths: [llength $selects] select registers, not 32"
    exit 1
}
foreach cell $selects {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    set setup [slack_of [find_timing_paths -through $pins -path_delay max]]
    set hold [slack_of [find_timing_paths -through $pins -path_delay min]]
    puts $out "from\t[get_full_name $cell]\t$setup\t$hold"
}
close $out

report_checks -to [get_pins -of_objects [get_cells $registers] -filter "lib_pin_name == D"] -path_delay min_max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 2
puts "ECO paths: [llength $registers] registers in, [llength $selects] select registers out"
