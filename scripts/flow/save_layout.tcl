# Layout picture

read_db $::env(LAYOUT_ODB)
gui::fit
gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution $::env(LAYOUT_RESOLUTION) $::env(LAYOUT_PNG)
puts "Layout picture: $::env(LAYOUT_PNG)"
