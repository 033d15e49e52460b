# Clock gating checks at the clock switch's two gates, one corner a session

set corner $::env(GATING_CORNER)
set out $::env(GATING_OUT)

proc fail {text} {
    puts "FAIL clock gating: $text"
    exit 1
}

file mkdir $out
foreach name {gating.tsv paths.rpt} {
    file delete -force $out/$name $out/$name.part
}

# The top and its lanes, with the switch's enables free
source [file join [file dirname [info script]] .. flow common flat_design.tcl]
if {[catch {read_flat_design $::env(GATING_LIBS) $::env(GATING_TOP_NETLIST) $::env(GATING_TOP_SPEF) \
                $::env(GATING_LANE_NETLIST) $::env(GATING_LANE_SPEF) $::env(GATING_SDC)} lanes]} {
    fail $lanes
}

# Setup and hold at each gate's enable pin
# The timer infers both checks at a NAND whose other input carries a clock.
# The enable must change while that clock is low at the gate: after its
# falling edge (hold) and before its next rising edge (setup).
set table [open $out/gating.tsv.part w]
puts $table "gate\tcorner\tcheck\tslack_ps\tstartpoint\tclock"
set report [open $out/paths.rpt.part w]
foreach gate {u_gate_a u_gate_b} enable {u_enable_a u_enable_b} clock {dsp_clk_a dsp_clk_b} {
    set pin [get_pins -quiet u_clk_switch.$gate/B]
    if {[llength $pin] != 1} {
        fail "u_clk_switch.$gate/B is not in the netlist"
    }
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] != 1} {
            fail "no $check path to u_clk_switch.$gate/B at $corner"
        }
        set path [lindex $paths 0]
        if {![$path is_gated_clock] || [$path check_role] ne "clock gating $check"} {
            fail "the $check path to u_clk_switch.$gate/B at $corner is no clock gating check"
        }
        set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        if {$start ne "u_clk_switch.$enable"} {
            fail "the $check path to u_clk_switch.$gate/B at $corner starts at $start"
        }
        set capture [get_property $path endpoint_clock]
        if {$capture eq "" || [get_name $capture] ne $clock} {
            fail "the $check check at u_clk_switch.$gate/B at $corner is not against $clock"
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "no $check slack at u_clk_switch.$gate/B at $corner"
        }
        puts $table [format "%s\t%s\t%s\t%.2f\t%s\t%s" $gate $corner $check $slack \
            [get_full_name [get_property $path startpoint]] $clock]
        with_output_to_variable text [list report_checks -path_delay $side -to $pin \
            -format full_clock_expanded -digits 2]
        puts $report $text
    }
}
close $table
close $report

foreach name {gating.tsv paths.rpt} {
    file rename -force $out/$name.part $out/$name
}
puts "clock gating at $corner: done"
