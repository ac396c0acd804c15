# View settings for the routed picture: signal and clock wires, macros, no supply mesh

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
set height [expr {double([[[ord::get_db_block] getBBox] getDY]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] [file normalize $::env(PICTURE_FILE)]
