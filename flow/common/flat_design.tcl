# The top and its eight lanes, read flat
# Both routed netlists are linked from the top, each level gets its own
# parasitics (each lane's under its instance), and the mode's constraints
# are read with the trees built, since the port budgets count from the mean
# arrival of the built trees only once that variable is set. The mean is
# taken over the scenes that exist when the file is read, so the file is
# read once, into the session's one scene. Returns the lane instances.
proc read_flat_design {libs top_netlist top_spef lane_netlist lane_spef sdc} {
    foreach path [concat [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc] $libs] {
        if {![file isfile $path]} {
            return -code error "$path is missing"
        }
    }

    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design fmap_top

    set lanes [lsort [lmap cell [get_cells -filter "ref_name == fmap_lane" *] {get_full_name $cell}]]
    if {[llength $lanes] != 8} {
        return -code error "the top has [llength $lanes] lane instances, not 8"
    }
    foreach lane $lanes {
        if {[llength [get_cells -quiet $lane/*]] == 0} {
            return -code error "$lane is not linked to the lane netlist"
        }
    }

    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    return $lanes
}
