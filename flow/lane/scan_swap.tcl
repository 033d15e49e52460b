# Scan flops in place of plain flops

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# SDFH and SDFL store D as DFFHQN and DFFLQN do, with the same QN output.
# Flops with an asynchronous reset have no scan twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
        continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 2 "no scan flop for $master"
    }

    set name [$inst getName]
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

puts "Scan swap: $swapped flops"
