# Floorplan and scan check of scid

source [file join [file dirname [info script]] setup.tcl]

set failures 0
proc verdict {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}]: $message"
  if {!$passed} {
    incr ::failures
  }
}
proc microns {dbu} {
  ord::dbu_to_microns $dbu
}
proc box_inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer u0 v0 u1 v1
  expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}
}
proc boxes_overlap {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}
}
proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

read_layout_views

# Measure the starting utilization
puts "check: start from $env(CHECK_START_DEF)"
read_def $env(CHECK_START_DEF)
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
verdict [expr {abs($utilization - 100 * $target_utilization) <= 1.5}] \
  [format "starting utilization %.1f%% (target %.0f%%)" $utilization [expr {100 * $target_utilization}]]
odb::dbChip_destroy [[ord::get_db] getChip]

# Read the placed design
puts "check: placed design $env(CHECK_PLACED_DEF)"
read_def $env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Check the outline
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - $aspect_ratio) <= 0.01}] \
  [format "outline %.2f x %.2f um, aspect %.3f (target %.1f)" [microns [$die dx]] [microns [$die dy]] $aspect $aspect_ratio]

# Check macro count, orientation and pin edges
set soft_buffers [instances_of fakeram_256x64]
set path_memories [instances_of fakeram7_64x256]
set staging_memories [instances_of fakeram7_128x64]
foreach {name group count} [list "soft buffers" $soft_buffers 8 "staging macros" $staging_memories 2] {
  verdict [expr {[llength $group] == $count}] "[llength $group] $name (planned $count)"
}
verdict [expr {[llength $path_memories] in {2 3 4}}] "[llength $path_memories] path memories (planned 2 to 4, one for two paths)"
set macros [concat $soft_buffers $path_memories $staging_memories]
foreach inst $macros {
  verdict [expr {[$inst getOrient] in {R0 MY} && [box_inside [box_of $inst] $core_box]}] \
    "[$inst getName] [$inst getOrient] inside the core"
}
proc edges_of {group} {
  lmap inst $group {instance_pin_edge $inst}
}
proc by_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set channel [ord::microns_to_dbu $macro_channel]
set flush [ord::microns_to_dbu 0.27]
foreach row {north south} {
  set members {}
  foreach inst $soft_buffers {
    set box [$inst getBBox]
    if {($row eq "north" && [$core yMax] - [$box yMax] < $flush) || ($row eq "south" && [$box yMin] - [$core yMin] < $flush)} {
      lappend members $inst
    }
  }
  set members [lsort -command by_x $members]
  set edges [edges_of $members]
  verdict [expr {$edges eq {east west east west}}] "$row soft-buffer row, pin edges $edges (planned east west east west)"
  foreach {first second} $members {
    set gap [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]
    verdict [expr {$gap >= 2 * $channel}] [format "%s and %s share a channel of %.2f um" \
      [$first getName] [$second getName] [microns $gap]]
  }
}
set path_memories [lsort -command by_x $path_memories]
set west_count [expr {([llength $path_memories] + 1) / 2}]
set west_stack [lrange $path_memories 0 [expr {$west_count - 1}]]
set east_stack [lrange $path_memories $west_count end]
set planned [concat [lrepeat $west_count east] [lrepeat [llength $east_stack] west]]
set edges [edges_of $path_memories]
verdict [expr {$edges eq $planned}] "path memories, pin edges $edges (planned $planned)"
set stacked 1
foreach stack [list $west_stack $east_stack] {
  foreach inst $stack {
    if {[[$inst getBBox] xMin] != [[[lindex $stack 0] getBBox] xMin]} {
      set stacked 0
    }
  }
}
set left [lindex $west_stack 0]
set right [lindex $east_stack 0]
set datapath [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
verdict [expr {$stacked && $datapath >= 2 * $channel}] \
  [format "path memories in two stacks across a datapath of %.2f um" [microns $datapath]]
set boundary [expr {[$core xMin] + $front_end_share * [$core dx]}]
foreach inst $staging_memories {
  set box [$inst getBBox]
  verdict [expr {[instance_pin_edge $inst] eq "west" && [$box xMin] >= $boundary - $channel
    && [$box xMax] <= [[$left getBBox] xMin]}] \
    [format "%s faces west at %.2f um, on the decoder side" [$inst getName] [microns [$box xMin]]]
}

# Check the keep-out channels at the macro pins
set soft_blockages [lmap blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  box_of $blockage
}]
foreach inst $macros {
  set box [pin_channel $inst $channel]
  set clear [box_inside $box $core_box]
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $box [box_of $other]]} {
      set clear 0
    }
  }
  set kept 0
  foreach blockage $soft_blockages {
    if {[box_inside $box $blockage]} {
      set kept 1
    }
  }
  verdict [expr {$clear && $kept}] "[$inst getName] keeps a $macro_channel um channel on its [instance_pin_edge $inst] pin edge"
}

# Check the pin sides by prefix
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}
set corner_left [expr {[$core xMax] - [ord::microns_to_dbu $clock_corner_span]}]
foreach {edge layer patterns} $edge_pins {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_pins} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    if {[pin_side $bterm] ne $edge || [pin_layer $bterm] ne $layer} {
      lappend wrong "$name ([pin_side $bterm] [pin_layer $bterm])"
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins $patterns on the $edge edge, $layer[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}
foreach name $clock_pins {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  verdict [expr {[pin_side $bterm] eq "bottom" && [$box xMin] >= $corner_left}] \
    [format "%s at the south-east corner (%s edge, x %.2f um)" $name [pin_side $bterm] [microns [$box xMin]]]
}

# Check the routing layers
proc layer_number {name} {
  scan $name M%d
}
foreach {purpose layers} [list signal $signal_layers clock $clock_layers] {
  lassign [split $layers -] low high
  verdict [expr {[layer_number $low] >= 1 && [layer_number $high] <= 7}] "$purpose routing on $layers (allowed M1 to M7)"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [layer_number [pin_layer $bterm]] > 7} {
    lappend high_pins [$bterm getName]
  }
}
verdict [expr {[llength $high_pins] == 0}] "no signal pin above M7[expr {[llength $high_pins] ? ": [lrange $high_pins 0 4]" : ""}]"
set strap_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
        dict incr strap_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set planned [lsort [dict keys $strap_layers]]
verdict [expr {$planned eq {M1 M2 M5 M8 M9}}] "supply wires on $planned (planned M1 M2 M5 M8 M9, M6 and M7 only via stacks and their fill)"

# Check the reserved tracks
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks {}
  if {$grid ne "NULL"} {
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  }
  set centres {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    lappend centres [expr {[$layer getDirection] eq "HORIZONTAL" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  }
  set missing 0
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
    if {[lindex $tracks $index] ni $centres} {
      incr missing
    }
  }
  verdict [expr {[llength $tracks] > 0 && $missing == 0}] \
    "every ${reserved_every}th $layer_name track reserved ([llength $centres] obstructions, $missing missing)"
}

# Check the scan flip-flops
# The scan_en buffers of placement repair may include clock inverters
# (CKINVDC), which invert like any other.
set scan_enable {}
set port [$block findBTerm scan_en]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  set frontier [list [list [$port getNet] 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net inverted
    if {[dict exists $scan_enable $net]} continue
    dict set scan_enable $net $inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV)} $master_name kind]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [expr {$inverted ^ ($kind in {INV CKINV})}]]
        }
      }
    }
  }
}
proc on_scan_enable {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [dict exists $::scan_enable $net] && ![dict get $::scan_enable $net]}
}
set scan_flops 0
set plain {}
set unscanned {}
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    if {![on_scan_enable [$inst findITerm SE]] || [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend unscanned [$inst getName]
    }
  } elseif {[string match ICG* $master_name]} {
    if {![on_scan_enable [$inst findITerm SE]]} {
      lappend ungated [$inst getName]
    }
  } elseif {[$master isSequential] && ![$master isBlock]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
verdict [expr {$scan_flops > 0 && [llength $plain] == 0}] \
  "$scan_flops scan flip-flops, [llength $plain] registers without scan[expr {[llength $plain] ? ": [lrange $plain 0 2]" : ""}]"
verdict [expr {[llength $unscanned] == 0}] "every scan flip-flop on scan_en with SI connected[expr {[llength $unscanned] ? ", not: [lrange $unscanned 0 2]" : ""}]"
verdict [expr {[llength $ungated] == 0}] "every clock gate has scan_en as test enable[expr {[llength $ungated] ? ", not: [lrange $ungated 0 2]" : ""}]"

# Check the padding of cells with five or more signal pins
set site [ord::microns_to_dbu 0.054]
set rows {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] && ![string match ENDCAP* [[$inst getMaster] getType]]} continue
  if {![$inst isPlaced]} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set crowded {}
dict for {row members} $rows {
  set members [lsort -command by_x $members]
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      set gap [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]
      foreach cell [list $previous $inst] {
        if {$gap < $padding_sites * $site && [signal_pin_count [$cell getMaster]] >= $padding_min_signal_pins} {
          lappend crowded [$cell getName]
        }
      }
    }
    set previous $inst
  }
}
set padded_cells [llength [lsort -unique $crowded]]
verdict [expr {$padded_cells == 0}] "cells with $padding_min_signal_pins or more signal pins keep $padding_sites site free on each side ($padded_cells do not)"

puts "check: $failures failed"
if {$failures > 0} {
  exit 1
}
