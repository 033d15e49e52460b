# Picture of ECO 1 on the routed top: new cells, reconnected registers and
# the nets routed again

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set cells {}
set registers {}
set nets {}
set listing [open $::env(ECO_CHANGES)]
foreach line [split [read $listing] \n] {
    lassign $line kind name
    switch -- $kind {
        cell { lappend cells $name }
        register { lappend registers $name }
        net { lappend nets $name }
    }
}
close $listing

# The view is drawn from within the window, once it runs.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $nets {
        select -type Net -name $name -highlight 0
    }
    foreach name $registers {
        select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 2
    }
    foreach name $cells {
        select -type Inst -name $name -highlight 1
    }
    gui::clear_selections
    save_image -resolution 0.25 $::env(IMAGE_FILE)
}
gui::show $view false
