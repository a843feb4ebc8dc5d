# Picture of the placed design, drawn from its DEF

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_def $results/5_place.def

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
save_image -width 2400 $results/5_place.png
