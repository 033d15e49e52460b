# Picture of the lane

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(LANE_DEF)

# The layout view draws only once the window runs, so the view is set up
# and saved from within it.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible $::env(LANE_SIGNALS)
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(LANE_RESOLUTION) $::env(LANE_IMAGE)
}
gui::show $view false
