# Power grid of scid

source [file join [file dirname [info script]] setup.tcl]

load_stage scan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Find the free band centres on M6 and M7
# Every via stack from M5 to M8 must stand between reserved tracks, so the
# straps of M5 and M8 are centred on tracks two after a reserved one. Note
# that the grid's offsets count to the centre of the first strap.
proc free_centre {layer_name after} {
  global block tech reserved_every
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set middle [expr {$reserved_every / 2}]
  for {set index $middle} {$index < [llength $tracks]} {incr index $reserved_every} {
    set centre [ord::dbu_to_microns [lindex $tracks $index]]
    if {$centre >= $after} {
      return $centre
    }
  }
  error "power: no free $layer_name track after $after um"
}
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set band [expr {$reserved_every * [ord::dbu_to_microns [[$tech findLayer M7] getPitch]]}]
set strap_spacing [expr {$band - $strap_width}]
set strap_offset [expr {[free_centre M7 [expr {$core_left + $strap_width}]] - $core_left}]
set mesh_spacing [expr {$mesh_m8_pitch / 2 - $mesh_width}]
set mesh_offset [expr {[free_centre M6 [expr {$core_bottom + $mesh_width}]] - $core_bottom}]
foreach {name pitch} [list strap $strap_pitch mesh $mesh_m8_pitch] {
  if {abs($pitch / $band - round($pitch / $band)) > 1e-6} {
    error "power: $name pitch $pitch is no multiple of the reserved band $band"
  }
}

# Build the core grid
# M1 and M2 carry the rails, M5 the straps and M8 with M9 the mesh. M6 and
# M7 carry only single-cut stacks between M5 and M8. The stacks are split
# onto every track across the M8 strap. Three in four lie on or beside a
# reserved track and are removed below, which leaves one stack in the middle
# of every free band, seven to each crossing in place of one.
define_pdn_grid -name core -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width \
  -spacing [expr {$mesh_m9_pitch / 2 - $mesh_width}] \
  -pitch $mesh_m9_pitch -offset [expr {$mesh_m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -split_cuts [list M6 $stack_split_pitch M7 $stack_split_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Join the macros' M4 supply pins to the straps
define_pdn_grid -name macros -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Reserve every fourth M6 and M7 track
# These tracks carry the chip's buses over the block. A routing obstruction
# one wire wide on each keeps signal and clock wires off them. They are made
# after the grid, because the grid builder drops every via stack whose
# crossing box touches an obstruction, even where the stack itself is clear.
set die [$block getDieArea]
set reserved_grid {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reserved 0
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
    set track [lindex $tracks $index]
    if {$horizontal} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
    }
    incr reserved
  }
  dict set reserved_grid $layer_name [list $horizontal [lindex $tracks 0] \
    [expr {[lindex $tracks 1] - [lindex $tracks 0]}] [expr {$half + [$layer getSpacing]}]]
  puts "power: reserved $reserved of [llength $tracks] $layer_name tracks"
}

# Check that no supply shape touches a reserved track
# A shape closer to the obstruction than the layer's spacing counts too,
# because the router's rule check marks it against the obstruction.
proc touches_reserved {layer_name x0 y0 x1 y1} {
  global reserved_grid reserved_every
  if {![dict exists $reserved_grid $layer_name]} {
    return 0
  }
  lassign [dict get $reserved_grid $layer_name] horizontal first pitch reach
  lassign [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}] low high
  set step [expr {$pitch * $reserved_every}]
  set next [expr {$first + $step * int(ceil(double($low - $reach - $first) / $step))}]
  expr {$next - $reach < $high}
}
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq "NULL"} continue
    lappend boxes [list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Remove stacks that the grid builder added on reserved tracks
# These are the split stacks off the free band centres, and those of the
# straps that the builder adds off the planned pitch to repair rails that
# macros cut short. Such an M5 strap still joins the rails, so only the
# stack to M8 goes.
set places {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      foreach box [shape_boxes $shape] {
        if {[touches_reserved {*}$box]} {
          lassign $box layer x0 y0 x1 y1
          lappend places [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
    }
  }
}

# Sort the places into 1 um buckets, since thousands of stacks are removed
set bucket_size [ord::microns_to_dbu 1.0]
set buckets [dict create]
foreach place $places {
  lassign $place x y
  dict lappend buckets "[expr {$x / $bucket_size}] [expr {$y / $bucket_size}]" $place
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      set layers [lmap box [shape_boxes $shape] {lindex $box 0}]
      if {![llength [lsearch -all -inline -regexp $layers {^M[67]$}]]} continue
      set near {}
      for {set column [expr {[$shape xMin] / $bucket_size}]} {$column <= [$shape xMax] / $bucket_size} {incr column} {
        for {set row [expr {[$shape yMin] / $bucket_size}]} {$row <= [$shape yMax] / $bucket_size} {incr row} {
          if {[dict exists $buckets "$column $row"]} {
            lappend near {*}[dict get $buckets "$column $row"]
          }
        }
      }
      foreach place $near {
        lassign $place x y
        if {[$shape xMin] <= $x && $x <= [$shape xMax] && [$shape yMin] <= $y && $y <= [$shape yMax]} {
          odb::dbSBox_destroy $shape
          incr removed
          break
        }
      }
    }
  }
}
puts "power: removed $removed stack shapes on reserved tracks"

# Patch M7 to its minimum area at every stack that is left
# The grid builder fills the split stacks' M7 as one piece along the crossing,
# which the removal takes away, and a bare via landing is below the area rule.
set patch_layer [$tech findLayer M7]
set width [$patch_layer getWidth]
set step [expr {2 * [$tech getManufacturingGrid]}]
set half_length [expr {$step * int(ceil(double([$patch_layer getArea]) / $width / $step)) / 2}]
set patches 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set layers [lmap box [shape_boxes $shape] {lindex $box 0}]
      if {"M7" ni $layers || "M8" ni $layers} continue
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $patch_layer [expr {$x - $width / 2}] [expr {$y - $half_length}] \
        [expr {$x + $width / 2}] [expr {$y + $half_length}] DRCFILL
      incr patches
    }
  }
}
puts "power: $patches stacks from M5 to M8"

# Check that no supply shape touches a reserved track
set touching 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      foreach box [shape_boxes $shape] {
        incr touching [touches_reserved {*}$box]
      }
    }
  }
}
if {$touching > 0} {
  error "power: $touching supply shapes lie on reserved tracks"
}
puts "power: no supply shape on a reserved track"

# Check that every supply shape is joined
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

save_stage power
