# Cell outlines of the routed top by unit, for the overview picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units named by their registers
# Synthesis keeps the unit in a register's name but not in a gate's, so the
# gates get their units below, from the cells they share nets with.
set units {
    {^u_slice[0-7]\.} slice
    {^u_xbar\.} crossbar
    {^u_(calendar|clk_switch|lane_clk_mux|fec_clk_mux|ring_clk_mux|ring_head|reset_ctrl)\.} hub
}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getName] eq "fmap_lane"} {
        set unit($name) lane
    } elseif {[string match fakeram* [$master getName]]} {
        set unit($name) bank
    } elseif {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    } else {
        lappend cells $inst
        foreach {pattern label} $units {
            if {[regexp $pattern $name]} {
                set unit($name) $label
                break
            }
        }
    }
}

# Neighbours over signal nets
# Clock, reset and scan-enable nets would join every unit, so nets with
# many loads are left out.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 32} {
        continue
    }
    set members {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            lappend members [$inst getName]
        }
    }
    foreach member $members {
        lappend neighbours($member) {*}$members
    }
}

# Each unnamed gate takes the unit that most of its neighbours have, until
# nothing changes.
set open {}
foreach inst $cells {
    set name [$inst getName]
    if {![info exists unit($name)] && [info exists neighbours($name)]} {
        lappend open $name
    }
}
set round 0
while {[llength $open] > 0} {
    set left {}
    foreach name $open {
        set votes [dict create]
        foreach other $neighbours($name) {
            if {[info exists unit($other)]} {
                dict incr votes $unit($other)
            }
        }
        if {[dict size $votes] == 0} {
            lappend left $name
            continue
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        set unit($name) $best
    }
    incr round
    if {[llength $left] == [llength $open]} {
        break
    }
    set open $left
}
puts "Units spread in $round rounds, [llength $open] cells without a unit"

# Outlines in microns, macros first
set out [open $::env(BOX_FILE) w]
set die [$block getDieArea]
puts $out "die\t[expr {[$die xMin] / double($dbu)}]\t[expr {[$die yMin] / double($dbu)}]\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
set count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set label other
    if {[info exists unit($name)]} {
        set label $unit($name)
    }
    dict incr count $label
    set box [$inst getBBox]
    puts $out "$label\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}
close $out
dict for {label number} $count {
    puts "Unit $label: $number cells"
}
