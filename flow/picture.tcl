# Layout picture of scid

source [file join [file dirname [info script]] setup.tcl]

# Read the layout
read_layout_views
read_def $env(PICTURE_DEF)

# Draw cells, macros and pins without the power grid
set hidden {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9 Pad V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $env(PICTURE_RESOLUTION) {*}$hidden $env(PICTURE_FILE)
puts "picture: wrote $env(PICTURE_FILE)"
