# Spare cells, their pins and the level's registers, read off a final database

set level [string toupper $::env(FLOW_LEVEL)]
foreach file [list $::env(${level}_DB) $::env(${level}_SDC) {*}$::env(${level}_LIBS)] {
    if {![file readable $file]} {
        puts "FAIL spare dump: $file is missing"
        exit 1
    }
}
source [file join [file dirname [info script]] .. flow common timing_session.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SPARE_DUMP_DIR)
file mkdir $out

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [format "%.3f\t%.3f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Spare and tie cells with their signal pins
set spares {}
set table [open $out/spares.tsv w]
puts $table [join {cell master x_um y_um dont_touch pin direction net driver driver_master loads net_dont_touch} \t]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lappend spares $inst
    set cell [join [list [$inst getName] [[$inst getMaster] getName] [place_of $inst] [$inst isDoNotTouch]] \t]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set driver {}
        set driver_master {}
        set loads 0
        set net_name {}
        set net_dont_touch {}
        if {$net ne "NULL"} {
            set net_name [$net getName]
            set net_dont_touch [$net isDoNotTouch]
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getName]
                    set driver_master [[[$other getInst] getMaster] getName]
                }
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    set driver [$port getName]
                    set driver_master port
                }
            }
        }
        puts $table [join [list $cell [$mterm getName] [$mterm getIoType] $net_name $driver $driver_master \
            $loads $net_dont_touch] \t]
    }
}
close $table

# Spare registers that a clock of the session reaches
set clocked [dict create]
foreach cell [all_registers -clock [all_clocks] -cells] {
    dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
}
set registers {}
foreach cell [all_registers -cells] {
    lappend registers [sta::sta_to_db_inst $cell]
}
set table [open $out/clock_sinks.tsv w]
puts $table "cell\tmaster\tclock_sink"
set flops 0
foreach inst $registers {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        puts $table "$name\t[[$inst getMaster] getName]\t[dict exists $clocked $name]"
        incr flops
    }
}
close $table

# Registers of the level's own cells
set table [open $out/registers.tsv w]
puts $table "register\tmaster\tx_um\ty_um"
set count 0
foreach inst $registers {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    puts $table "[$inst getName]\t[[$inst getMaster] getName]\t[place_of $inst]"
    incr count
}
close $table

puts "spare dump: [llength $spares] spare and tie cells, $flops spare registers, $count registers of the level"
