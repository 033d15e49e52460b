# ECO edits that the slew plans call
# Each edit notes the nets whose pins it changes in eco_nets, which an ECO
# on routed wires routes again.
set ::eco_nets {}

# The new buffers are kept, so that no later repair takes them out again.
proc eco_buffer {net loads x y} {
    set kept {}
    foreach load $loads {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_pins $load] instance]]]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept $inst
        }
    }
    set buffer [insert_buffer -net [get_nets $net] -load_pins [get_pins $loads] -buffer_cell BUFx12f_ASAP7_75t_R \
        -location [list $x $y] -buffer_name eco_slew_buffer -net_name eco_slew_net]
    set_dont_touch $buffer
    foreach pin [get_pins -of_objects $buffer] {
        dict set ::eco_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    return $buffer
}

# A chain of buffers, listed from the loads back to the driver: each drives
# the loads, or the input of the buffer before it.
proc eco_chain {net loads args} {
    set pins $loads
    foreach location $args {
        set buffer [eco_buffer $net $pins {*}$location]
        set pins [list [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]]
    }
}

# A resized buffer is let go of its place, so that legalization can move it.
proc eco_resize {name master} {
    set inst [[ord::get_db_block] findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    replace_cell [get_cells $name] $master
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            dict set ::eco_nets [get_full_name $net] 1
        }
    }
    $inst setDoNotTouch $kept
}
