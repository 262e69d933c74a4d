# Layout picture of scid with marked cells

source [file join [file dirname [info script]] setup.tcl]

# Read the layout
read_layout_views
read_def $env(PICTURE_DEF)
set block [ord::get_db_block]

# Find the regions of the floorplan
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core_width [expr {$die_width - 2 * $core_margin}]
set boundary [expr {$core_margin + $front_end_share * $core_width}]
set output_edge [expr {$die_width - $core_margin - $output_share * $core_width}]
set header [expr {$die_height + 4}]

# Clear the old picture
set picture_file [file normalize $env(PICTURE_FILE)]
file delete $picture_file

# Draw in the layout viewer
# Display controls and highlights exist only while the viewer is open, so
# the whole drawing runs as the viewer's start-up script.
gui::show {
  # Show cells, macros and the top power straps
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Layers/M9" color "#1c1c1c"

  # Colour the registers by unit
  # Logic cells keep no hierarchy after synthesis, but registers do, so the
  # registers mark where each unit was placed. Highlight groups 0, 1, 2, 3
  # and 7 draw in green, yellow, cyan, magenta and blue, as the key repeats.
  foreach pattern {u_ingest.* u_combiner.* u_tracker.* u_frozen.* u_front_control.* {g_soft_buffer*$*} {g_staging*$*}} {
    select -type Inst -name $pattern -highlight 1
  }
  select -type Inst -name {u_decoder.*$*} -highlight 2
  select -type Inst -name u_decoder.u_output.* -highlight 3
  select -type Inst -name u_csr.* -highlight 0
  select -type Inst -name u_core_regs.* -highlight 0
  select -type Inst -name *.u_ram.u_ram -highlight 7

  # Mark the cells of the listed patterns in red
  set marked [open $::env(PICTURE_MARKED)]
  set marked_names [split [string trim [read $marked]] \n]
  foreach name $marked_names {
    select -type Inst -name $name -highlight 4
  }
  close $marked

  # Name the marked groups where a few cells would not show
  # Spares are grouped by island; any other marked cell is named alone.
  if {[info exists ::env(PICTURE_MARKED_LABELS)] && $::env(PICTURE_MARKED_LABELS) ne ""} {
    set groups [dict create]
    foreach name $marked_names {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "picture: no cell $name"
      }
      if {[regexp {^spare_i(\d+)_} $name -> island]} {
        set key "island $island"
      } elseif {[regexp {g_bit\[(\d+)\]} $name -> bit]} {
        set key "METAL_REV bit $bit"
      } else {
        set key $name
      }
      dict lappend groups $key [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]]
    }
    dict for {key points} $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set count [llength $points]
      if {[string match "island *" $key]} {
        add_label -position [list $x [expr {$y + 3}]] -anchor center -color red -size 11 "$key: $count"
      } else {
        add_label -position [list $x [expr {$y - 3}]] -anchor center -color white -size 11 $key
      }
    }
  }

  # Name a second group of cells where they stand
  if {[info exists ::env(PICTURE_LABELLED)] && $::env(PICTURE_LABELLED) ne ""} {
    set labelled [open $::env(PICTURE_LABELLED)]
    set xs {}
    set ys {}
    foreach pattern [split [string trim [read $labelled]] \n] {
      select -type Inst -name $pattern -highlight 5
      foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lappend xs [ord::dbu_to_microns [[$inst getBBox] xMin]]
        lappend ys [ord::dbu_to_microns [[$inst getBBox] yMin]]
      }
    }
    close $labelled
    if {![llength $xs]} {
      error "picture: no cell matches $::env(PICTURE_LABELLED)"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    add_label -position [list $x [expr {$y - 4}]] -anchor center -color white -size 10 $::env(PICTURE_LABEL)
  }

  # Name the macros
  foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} title {{soft buffer} staging {path memory}} {
    set index 0
    foreach inst [instances_of $master] {
      set box [$inst getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set words [concat $title $index]
      set top [expr {$y + 2 * ([llength $words] - 1)}]
      foreach word $words {
        add_label -position [list $x $top] -anchor center -color white -size 10 $word
        set top [expr {$top - 4}]
      }
      incr index
    }
  }

  # Name the regions above the die
  add_label -position [list [expr {($core_margin + $boundary) / 2}] $header] -anchor center -color white -size 14 "front end"
  add_label -position [list [expr {($boundary + $output_edge) / 2}] $header] -anchor center -color white -size 14 "decoder"
  add_label -position [list [expr {($output_edge + $die_width - $core_margin) / 2}] $header] -anchor center -color white -size 14 "output"

  # Add the colour key below the die
  set x 2
  foreach {text colour} [list \
    "Registers:" white "front end" #e8e830 "decoder" #30e8e8 "output unit" #c050f8 "control and CSR" #30e830 \
    "SRAM macros" #7070ff $::env(PICTURE_MARKED_KEY) #ff3030 "other cells" #a0a0a4 "M9 straps" #585858 \
  ] {
    add_label -position [list $x -6] -anchor "left center" -color $colour -size 11 $text
    set x [expr {$x + 6 + 2.0 * [string length $text]}]
  }

  # Save the die with the names above and the key below
  save_image -area [list -2 -12 [expr {$die_width + 2}] [expr {$die_height + 8}]] \
    -resolution $env(PICTURE_RESOLUTION) $picture_file
} false

# Stop if the viewer wrote nothing
# A failed save is only a warning of the viewer, which would leave an older
# picture in place.
if {![file exists $picture_file]} {
  error "picture: no image written to $env(PICTURE_FILE)"
}
puts "picture: wrote $env(PICTURE_FILE)"
