# A buffer at every port that meets logic
# Most ports start or end at a register beside their pin, and a port that
# meets a register, a gate or a lane pin directly has its load or drive set
# by that cell's place and size. Each such port gets a buffer of its own
# beside its pin; ports that already meet only buffers or inverters keep
# them. The clock ports get a stronger buffer, ahead of the clock switch and
# the test muxes. The buffers are kept through the later repairs.
#
# The encoder inputs get two hold buffers (HB4, about 35 to 45 ps each at
# the fast corner) instead. In shift their slices hang about 480 ps deep in
# the scan clock's tree at the fast corner, at the end of its longest branch,
# and the derates of that path (the early and the late arrival at one slice
# register lie 62 ps apart, and an input delay counted from a register gets
# no credit for the common path) left every encoder input up to 15 ps short
# of hold with plain buffers and up to 12.6 ps with one hold buffer: the
# repair of shift hold put in 3,200 to 4,300 buffers for them, and those
# broke 1.6T setup by up to 454 ps before the next repair took them back.
# Two hold buffers at the pin serve both registers of each input and cost
# about 150 ps of the 523 ps that the inputs have in 1.6T mode at the slow
# corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {dsp_clk_a dsp_clk_b fec_clk ring_clk scan_clk}
set masters {}
foreach {kind name} {data BUFx2_ASAP7_75t_R clock BUFx4_ASAP7_75t_L hold HB4xp67_ASAP7_75t_R} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 80 "the port buffer cell $name is missing from the libraries"
    }
    dict set masters $kind $master
}

# Only buffers, inverters and hold buffers count as a port's own cells.
proc meets_logic {net} {
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set count 0
set cells 0
set clocks 0
set die [$block getDieArea]
set margin [expr {round(3.0 * $dbu)}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {![meets_logic $net]} {
        continue
    }
    if {[lsearch -exact $clock_ports $name] >= 0} {
        set chain [list [dict get $masters clock]]
        incr clocks
    } elseif {$input && [string match s_axis* $name]} {
        set chain [list [dict get $masters hold] [dict get $masters hold]]
    } else {
        set chain [list [dict get $masters data]]
    }

    # Beside the pin, inside the core; legalization finds the rows.
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $margin), [$die xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $margin), [$die yMax] - $margin)}]

    # Cells from the pin inwards: the first one meets the port.
    set inner [odb::dbNet_create $block "port_buffer_${count}_net"]
    if {$input} {
        # The port keeps its net; the loads move behind the chain.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        set outer $net
    } else {
        # The driver and any loads inside keep their net, under a name of
        # its own; the port moves in front of the chain, on a net of the
        # port's name. A netlist joins a port to the net of its name, so with
        # the old net keeping that name the driver and the buffer both drove
        # the port (2,126 nets that can fight, each a loop, in equivalence).
        odb::dbNet_destroy $inner
        $net rename "port_buffer_${count}_in"
        set inner [odb::dbNet_create $block $name]
        $bterm disconnect
        $bterm connect $inner
        set outer $inner
        set inner $net
    }
    # The chain runs from the port's side (outer) to the logic's side
    # (inner); signals flow outer to inner for an input and inner to outer
    # for an output.
    set index 0
    set links [llength $chain]
    set from [expr {$input ? $outer : $inner}]
    foreach master $chain {
        set cell [odb::dbInst_create $block $master "port_buffer_${count}_$index"]
        if {$index == $links - 1} {
            set to [expr {$input ? $inner : $outer}]
        } else {
            set to [odb::dbNet_create $block "port_buffer_${count}_${index}_net"]
        }
        [$cell findITerm A] connect $from
        [$cell findITerm Y] connect $to
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set_dont_touch [get_cells [$cell getName]]
        set from $to
        incr index
        incr cells
    }
    incr count
}
puts "Port buffers: $count ports, $cells cells, of which $clocks on clock ports"
