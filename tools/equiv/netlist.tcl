# Netlist of a layout for the equivalence check

read_db $::env(EQ_DB)
set block [ord::get_db_block]

foreach pattern $::env(EQ_REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_NETLIST)
