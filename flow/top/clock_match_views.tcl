# The routed top as DEF and netlist for the clock match
read_db $::env(TOP_DB)
write_def $::env(TOP_MATCH_DEF)

# Cells without a signal pin (fill, taps, decaps) have no timing.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(TOP_MATCH_NETLIST)
