# Pins that a level's shift constraints except, and the scan enable of every register

set design $::env(EXCEPTION_DESIGN)
set sdc $::env(EXCEPTION_SDC)
set out $::env(EXCEPTION_OUT)

proc fail {text} {
    puts "FAIL shift exceptions: $text"
    exit 1
}

# Inputs
foreach path [concat $::env(EXCEPTION_NETLIST) $sdc $::env(EXCEPTION_LEFS) $::env(EXCEPTION_LIBS)] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}
file mkdir [file dirname $out]
file delete -force $out $out.part

# Netlist
foreach lef $::env(EXCEPTION_LEFS) {
    read_lef $lef
}
foreach lib $::env(EXCEPTION_LIBS) {
    read_liberty $lib
}
read_verilog $::env(EXCEPTION_NETLIST)
link_design $design

# False paths as the constraints make them
# Every call is recorded with the leaf pins that it names after -to, and is
# then made as written. The file is sourced rather than read with read_sdc,
# so that each call can name its line. The timer reads the command line of
# every frame as a list, which {*} would break.
rename set_false_path set_false_path_as_written
set ::excepted {}
proc set_false_path {args} {
    set caller [info frame -1]
    set site -
    if {[dict exists $caller file] && [dict exists $caller line]} {
        set site [dict get $caller file]:[dict get $caller line]
    }
    set side both
    if {"-hold" in $args && "-setup" ni $args} {
        set side hold
    } elseif {"-setup" in $args && "-hold" ni $args} {
        set side setup
    }
    set from any
    foreach key {-from -rise_from -fall_from} {
        set at [lsearch -exact $args $key]
        if {$at < 0} {
            continue
        }
        if {$from eq "any"} {
            set from registers
        }
        foreach object [lindex $args $at+1] {
            if {![sta::is_object $object] || [sta::object_type $object] ne "Pin"
                || ![get_property $object is_register_clock]} {
                set from other
            }
        }
    }
    foreach key {-to -rise_to -fall_to} {
        set at [lsearch -exact $args $key]
        if {$at < 0} {
            continue
        }
        foreach object [lindex $args $at+1] {
            if {![sta::is_object $object]} {
                set object [get_pins -quiet $object]
            }
            foreach pin $object {
                if {[sta::object_type $pin] eq "Pin"} {
                    lappend ::excepted [list $pin "$side from $from" $site]
                }
            }
        }
    }
    uplevel 1 [linsert $args 0 set_false_path_as_written]
}
source $sdc

# The value that case analysis and tie cells give a cell's SE pin, or - where
# the cell has none
proc scan_enable {instance} {
    set pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name == SE"]
    if {[llength $pin] != 1} {
        return -
    }
    return [sta::pin_sim_logic_value $pin]
}

# The constant that tie cells give a cell's data input, or - where it has
# none or the input moves
proc data_value {instance} {
    set pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name == D"]
    if {[llength $pin] != 1} {
        return -
    }
    set value [sta::pin_sim_logic_value $pin]
    return [expr {$value in {0 1} ? $value : "-"}]
}

# One row a pin and a register
# The proof reads the next state of each cell from the Liberty file that the
# timer took it from.
set handle [open $out.part w]
puts $handle "kind\tname\tcell\tpin\tside\tscan_enable\tdata\tliberty\tsite"
foreach row $::excepted {
    lassign $row pin side site
    set instance [get_cells -of_objects $pin]
    set cell [get_lib_cells -of_objects $instance]
    if {$cell eq ""} {
        fail "[get_full_name $pin] is on [get_full_name $instance], which has no Liberty cell"
    }
    puts $handle [join [list excepted [get_full_name $pin] [get_name $cell] [get_property $pin lib_pin_name] \
        $side [scan_enable $instance] [data_value $instance] [get_property $cell filename] $site] \t]
}
set registers 0
foreach instance [all_registers -cells] {
    set cell [get_lib_cells -of_objects $instance]
    puts $handle [join [list register [get_full_name $instance] [get_name $cell] - - \
        [scan_enable $instance] [data_value $instance] [get_property $cell filename] -] \t]
    incr registers
}
close $handle
file rename -force $out.part $out
puts "$design: [llength $::excepted] pins excepted, $registers registers"
