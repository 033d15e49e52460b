# A buffer at every port that meets logic
# Most ports start or end at a register beside their pin, and a port that
# meets a register, a gate or a lane pin directly has its load or drive set
# by that cell's place and size. Each such port gets a buffer of its own
# beside its pin; ports that already meet only buffers or inverters keep
# them. The clock ports get a stronger buffer, ahead of the clock switch and
# the test muxes. The buffers are kept through the later repairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {dsp_clk_a dsp_clk_b fec_clk ring_clk scan_clk}
set data_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$data_master eq "NULL" || $clock_master eq "NULL"} {
    utl::error FLW 60 "the port buffer cells are missing from the libraries"
}

# Only buffers and inverters count as a port's own cells.
proc meets_logic {net} {
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set count 0
set clocks 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![meets_logic $net]} {
        continue
    }
    set name [$bterm getName]
    set clock [expr {[lsearch -exact $clock_ports $name] >= 0}]
    set master [expr {$clock ? $clock_master : $data_master}]
    set buffer [odb::dbInst_create $block $master "port_buffer_$count"]
    set inner [odb::dbNet_create $block "port_buffer_${count}_net"]
    if {[$bterm getIoType] eq "INPUT"} {
        # The port keeps its net and the buffer; the loads move to the
        # buffer's output.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        # The driver and any loads inside keep their net; the port moves to
        # the buffer's output.
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    # Beside the pin, inside the core; legalization finds its row.
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$block getDieArea]
    set margin [expr {round(3.0 * $dbu)}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $margin), [$die xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $margin), [$die yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr count
    incr clocks $clock
}
puts "Port buffers: $count, of which $clocks on clock ports"
