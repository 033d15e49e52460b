# Constraint, macro and supply reports of a placed database, one mode a run

read_db $::env(CHECK_DB)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

puts "== section read_sdc $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "== end read_sdc"

puts "== section check_setup"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_output_delay -loops -generated_clocks
puts "== end check_setup"

# Macros must sit inside the core on their own ground
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
puts "== section macros"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        puts "illegal macro [$inst getName]: not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
              [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "illegal macro [$inst getName]: outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "illegal macro [$first getName]: overlaps [$second getName]"
        }
    }
}
puts "macros checked: [llength $macros]"
puts "== end macros"

puts "== section supplies"
set checked 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$net getSigType] ne $type} {
            puts "wrong supply [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
puts "supply pins checked: $checked"
puts "== end supplies"
