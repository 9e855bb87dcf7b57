# Layout picture

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

# Draw cells and power, and the signal routes only for a routed block
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
if {![info exists ::env(FLOW_ROUTES)]} {
    gui::set_display_controls "Nets/Signal" visible false
}
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution $::env(FLOW_RESOLUTION) $::env(FLOW_OUTPUT)
