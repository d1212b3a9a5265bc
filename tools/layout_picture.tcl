# Chervil-BPM layout picture

# Draw the finished die without the standard cells and the supply nets, which would make a
# picture of several megabytes, and with the routing at a resolution that shows its density
read_db $::env(PICTURE_DB)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  $::env(PICTURE_FILE)
puts "Wrote $::env(PICTURE_FILE)"
