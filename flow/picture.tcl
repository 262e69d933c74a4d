# Layout picture of scid

source [file join [file dirname [info script]] setup.tcl]

# Read the layout
read_layout_views
read_def $env(PICTURE_DEF)

# Draw cells, macros and pins without the power grid
save_image -resolution $env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(PICTURE_FILE)
puts "picture: wrote $env(PICTURE_FILE)"
