# View settings for the layout picture

# macros and pins, with the supply mesh and row taps left out
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true

# Cells are far smaller than a pixel, so their density is drawn instead.
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
set height [expr {double([[[ord::get_db_block] getBBox] getDY]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] [file normalize $::env(PICTURE_FILE)]
