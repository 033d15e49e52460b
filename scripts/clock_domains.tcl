# Clock of every cell in one mode, for the power figures by clock

set netlist $::env(DOMAIN_NETLIST)
set sdc $::env(DOMAIN_SDC)
foreach path [concat $netlist $sdc $::env(DOMAIN_LIBS)] {
    if {![file isfile $path]} {
        puts "FAIL clock domains: $path is missing"
        exit 1
    }
}

foreach lib $::env(DOMAIN_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(DOMAIN_TOP)
read_sdc $sdc

# A register or a cell of a clock tree belongs to the clocks that reach its
# clock pins; any other cell belongs to the clocks that launch its inputs.
# The lane tiles stand as black boxes here and are left out.
set out [open $::env(DOMAIN_OUT) w]
puts $out "instance\tclocks"
set count 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "fmap_lane"} {
        continue
    }
    set tree {}
    set data {}
    foreach pin [get_pins -quiet -of_objects $cell] {
        foreach clock [get_property $pin clocks] {
            lappend tree [get_name $clock]
        }
        if {[get_property $pin direction] eq "input"} {
            foreach clock [get_property $pin clock_domains] {
                lappend data [get_name $clock]
            }
        }
    }
    set clocks [lsort -unique [expr {[llength $tree] > 0 ? $tree : $data}]]
    puts $out "[string map {\\ {}} [get_full_name $cell]]\t[join $clocks ,]"
    incr count
}
close $out
puts "cells $count"
