# Usage: QT_QPA_PLATFORM=offscreen openroad -gui scripts/layout_image.tcl with SCRIPT_ARGS="DATABASE.odb IMAGE.png"
lassign $::env(SCRIPT_ARGS) database image
read_db $database
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Shape Types/Pins" visible true
save_image -resolution 0.25 $image
exit
