# Scan flops in place of the top's plain flops

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    utl::error FLW 50 "scan_en drives nothing at the top"
}

# Synchronizers and the clock switch keep their plain flops. A synchronizer
# that shifted would take scan data across a crossing, and the switch's flops
# sit on the dsp clocks, which no test mux reaches.
set kept 0
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_clk_switch\.} $name] || [regexp {(^|\.)u_[a-z_]*sync\.} $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 51 "no scan flop for $master"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

puts "Scan swap: $swapped flops, $kept synchronizer and clock switch flops kept"
