# Picture of the placed top from its DEF

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macros" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -resolution 0.5 $::env(IMAGE_FILE)
