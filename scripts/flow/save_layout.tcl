# Layout picture

read_db $::env(LAYOUT_ODB)
save_image -resolution $::env(LAYOUT_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_PNG)
puts "Layout picture: $::env(LAYOUT_PNG)"
