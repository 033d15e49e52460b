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

# Every placed cell is locked while the plan's buffers are legalized, so
# that only new and resized cells move.
proc eco_place {plan} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    source $plan
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The changed nets lose the wires that they still have, and the global
# route ends; returns how many had wires
proc eco_clear_wires {} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name [dict keys $::eco_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    global_route -end_incremental
    return $cleared
}

# Detailed route and filler cells, as the flow runs them, and the slew on
# the new routes for the log
proc eco_finish {name} {
    detailed_route -output_drc $::env(TOP_REPORTS)/${name}_drc.rpt -droute_end_iter 30 -verbose 1 -drc_report_iter_step 5
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    write_db $::env(TOP_DB_OUT)

    source $::env(TOP_FLOW_DIR)/slew_repair.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(TOP_REPORTS)/$name.spef
    read_spef $::env(TOP_REPORTS)/$name.spef
    puts "ECO: [llength [slew_violators]] pins over their slew limit after it"
    report_slew_left
}
