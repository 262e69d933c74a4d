# Floorplan of scid

source [file join [file dirname [info script]] setup.tcl]

# Read the synthesized netlist
read_layout_views
read_timing_views
read_verilog $env(FLOW_NETLIST)
link_design $design_top
read_constraints
set block [ord::get_db_block]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the die
# The die, margin included, is 1.4 times wider than tall, and the core gets
# the target utilization. Heights snap to two rows and widths to sites.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set margin_sum [expr {2 * $core_margin}]
  set core_height [expr {(-($aspect_ratio - 1) * $margin_sum + sqrt(pow(($aspect_ratio - 1) * $margin_sum, 2) + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
  set die_height [expr {2 * $row_height * round(($core_height + $margin_sum) / (2 * $row_height))}]
  set die_width [expr {$site_width * round($aspect_ratio * $die_height / $site_width)}]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros
# The list size sets the number of path memories, one for two paths.
set soft_buffers [instances_of fakeram_256x64]
set path_memories [instances_of fakeram7_64x256]
set staging_memories [instances_of fakeram7_128x64]
if {[llength $soft_buffers] != 8 || [llength $staging_memories] != 2 || [llength $path_memories] ni {2 3 4}} {
  error "floorplan: found [llength $soft_buffers] soft buffers, [llength $staging_memories] staging and [llength $path_memories] path memories"
}
proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Place the soft buffers
# Two rows of four along the north and south edges of the front end. In
# each pair the first turns its pins east and the second west, so the pair
# shares one channel of two pin-edge widths. The north row stands one M4
# pitch low, because macros snap their pins onto the M4 tracks and could
# otherwise rise out of the core.
lassign [macro_size [lindex $soft_buffers 0]] buffer_width buffer_height
set pin_pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set east_facing [orientation_facing [[lindex $soft_buffers 0] getMaster] east]
set west_facing [orientation_facing [[lindex $soft_buffers 0] getMaster] west]
foreach row {north south} members [list [lrange $soft_buffers 0 3] [lrange $soft_buffers 4 7]] {
  set y [expr {$row eq "north" ? $core_top - $buffer_height - $pin_pitch : $core_bottom}]
  set x $core_left
  foreach {first second} $members {
    place_macro -macro_name [$first getName] -location [list $x $y] -orientation $east_facing
    set x [expr {$x + $buffer_width + 2 * $macro_channel}]
    place_macro -macro_name [$second getName] -location [list $x $y] -orientation $west_facing
    set x [expr {$x + $buffer_width}]
  }
}
set buffer_rows_end $x

# Place the staging and path memories
# The boundary between front end and decoder lies at a share of the core
# width. The staging macros turn their pins west onto it, and the path
# memories stand in two stacks whose pins face across the decoder datapath.
# With an odd count the west stack has one more.
set boundary [expr {$core_left + $front_end_share * $core_width}]
if {$boundary - $macro_channel < $buffer_rows_end} {
  error "floorplan: soft-buffer rows end at $buffer_rows_end, past the front-end boundary at $boundary"
}
lassign [macro_size [lindex $staging_memories 0]] staging_width staging_height
lassign [macro_size [lindex $path_memories 0]] path_width path_height
set middle [expr {$core_bottom + $core_height / 2}]
set west_count [expr {([llength $path_memories] + 1) / 2}]
set stacks [list \
  [lrange $path_memories 0 [expr {$west_count - 1}]] [expr {$boundary + $staging_width}] east \
  [lrange $path_memories $west_count end] [expr {$core_right - $output_share * $core_width - $path_width}] west]
set master [[lindex $path_memories 0] getMaster]

# Keep two M4 pitches between stacked memories
# The lowest pin of a memory lies 0.048 um above its edge. Against the wide
# M4 obstruction of a memory abutting below, M4 needs 0.072 um, so the pin
# would break the rule as soon as it is wired.
set stack_gap [expr {2 * $pin_pitch}]
foreach {members x side} $stacks {
  set y [expr {$middle + [llength $members] * ($path_height + $stack_gap) / 2}]
  foreach inst $members {
    set y [expr {$y - $path_height - $stack_gap}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [orientation_facing $master $side]
  }
}
set west_height [expr {$west_count * $path_height}]
set master [[lindex $staging_memories 0] getMaster]
foreach inst $staging_memories half {1 -1} {
  set y [expr {$middle + $half * $west_height / 4 - $staging_height / 2}]
  place_macro -macro_name [$inst getName] -location [list $boundary $y] -orientation [orientation_facing $master west]
}
puts [format "floorplan: boundary at %.2f um, %d path memories, datapath %.2f um wide" $boundary \
  [llength $path_memories] [expr {[lindex $stacks 4] - [lindex $stacks 1] - $path_width}]]

# Fix the macros and keep their pin channels
# Soft blockages keep global placement out of the channels, so legalized
# hold buffers and repairs still find room at the macro pins.
set depth [ord::microns_to_dbu $macro_channel]
foreach inst [concat $soft_buffers $path_memories $staging_memories] {
  $inst setPlacementStatus FIRM
  set blockage [odb::dbBlockage_create $block {*}[pin_channel $inst $depth]]
  $blockage setSoft
}

# Insert taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins where release 1.1 placed them
# The pin placer follows the netlist, so a later netlist would move pins
# that the chip's floorplan already uses: on the RTL of release 1.3 it moved
# 337 of the 342. flow/pins.tcl keeps the places of release 1.1, where the
# placer had put each interface on its edge (edge_pins) and the clocks at
# the south-east corner.
source [file join [file dirname [info script]] pins.tcl]

save_stage floorplan
