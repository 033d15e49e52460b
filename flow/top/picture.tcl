# Picture of the placed top

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The layout is drawn only once the window runs, so the view is set and
# saved from inside it. At this scale single cells are not drawn, so the
# picture shows the placement density on a 2 um grid over the macros.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 2
    gui::set_heatmap Placement GridY 2
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.4 $::env(IMAGE_FILE)
}
gui::show $view false
