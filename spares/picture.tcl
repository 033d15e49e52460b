# Picture of a routed level with its spare clusters

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set spares {}
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_c*_tie* $name]} {
        lappend ties $name
    } elseif {[string match spare_* $name]} {
        lappend spares $name
    }
}
if {[llength $spares] == 0} {
    puts "FAIL spare picture: $::env(DEF_FILE) holds no spare cell"
    exit 1
}
puts "spare picture: [llength $spares] spares and [llength $ties] tie cells"

# The view is drawn from within the window, once it runs.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $spares {
        select -type Inst -name $name -highlight 1
    }
    foreach name $ties {
        select -type Inst -name $name -highlight 2
    }
    gui::clear_selections
    save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}
gui::show $view false
