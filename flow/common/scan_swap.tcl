# Scan flops in place of plain flops, after the floorplan
# SDFH and SDFL store D as DFFHQN and DFFLQN do, with the same QN output.
# Flops with an asynchronous reset have no scan twin and stay as they are.
# The lane's synthesized netlist leaves its scan_en port unconnected, so the
# lane makes its net; at the top scan_en already drives the lanes' pins.
source [file join [file dirname [info script]] level.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    if {$::flow_level eq "top"} {
        utl::error FLW 50 "scan_en drives nothing at the top"
    }
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# At the top, synchronizers and the clock switch keep their plain flops. A
# synchronizer that shifted would take scan data across a crossing, and the
# switch's flops sit on the dsp clocks, which no test mux reaches. The
# lane's synchronizers are on its chains, none at a chain's end
# (scan_stitch.tcl).
proc kept_plain {name} {
    if {$::flow_level ne "top"} {
        return 0
    }
    return [expr {[regexp {^u_clk_switch\.} $name] || [regexp {(^|\.)u_[a-z_]*sync\.} $name]}]
}

set kept 0
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[kept_plain $name]} {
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
