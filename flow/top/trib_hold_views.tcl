# The routed top as DEF and as a netlist, for the flat timing of the
# tributary hold stage
read_db $::env(TOP_DB)
write_def $::env(TOP_TRIB_DEF)

# Fillers, decaps and taps have no signal pin and no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -inline [lmap term [$master getMTerms] {$term getSigType}] SIGNAL]
        if {[llength $signals] == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(TOP_TRIB_NETLIST)
