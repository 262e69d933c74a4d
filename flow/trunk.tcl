# Routing procedures of scid

# Count the violations in a detailed router report
proc rule_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Return the trunk nets of the clocks
# A net that drives no register or macro clock pin is a trunk net.
proc trunk_net_names {} {
  global clock_pins
  set block [ord::get_db_block]
  set trunk_nets {}
  foreach clock_port $clock_pins {
    set frontier [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match SDFH* [$master getName]]} {
          set leaf 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
      if {!$leaf} {
        lappend trunk_nets [$net getName]
      }
    }
  }
  return $trunk_nets
}

# Return the touching pieces of a list of boxes, as bounding boxes
proc touching_pieces {boxes} {
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set kept {}
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
        set x0 [expr {min($x0, $px0)}]
        set y0 [expr {min($y0, $py0)}]
        set x1 [expr {max($x1, $px1)}]
        set y1 [expr {max($y1, $py1)}]
      } else {
        lappend kept $piece
      }
    }
    set pieces [linsert $kept end [list $x0 $y0 $x1 $y1]]
  }
  return $pieces
}

# Return the pieces below M6 of each trunk net that span more than a landing
# A piece is its bounding box and its routing level.
proc trunk_wire_below {nets landing} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        foreach box [[$shape getTechVia] getBoxes] {
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level < 1 || $level > 5} continue
          dict lappend boxes $level [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < 1 || $level > 5} continue
        dict lappend boxes $level [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict for {level level_boxes} $boxes {
      foreach piece [touching_pieces $level_boxes] {
        lassign $piece x0 y0 x1 y1
        if {max($x1 - $x0, $y1 - $y0) > $landing} {
          dict lappend found $name [linsert $piece end $level]
        }
      }
    }
  }
  return $found
}

# Block the far end of each piece below M6
# Where the M6 track over a pin is reserved, the router may land the trunk
# on a track just over a landing away on one side, although a track within
# a landing on the other side is free. The part of a piece that lies more
# than half a landing from the pin's centre is blocked on its layer for the
# round, so that only the near tracks are left. Returns the blockages.
proc block_far_ends {below landing} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set half [expr {$landing / 2}]
  set blockages {}
  dict for {name pieces} $below {
    set centres {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1 level
      set layer [$tech findRoutingLayer $level]
      set vertical [expr {$y1 - $y0 > $x1 - $x0}]
      set nearest {}
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {max(0, $x0 - $cx, $cx - $x1) + max(0, $y0 - $cy, $cy - $y1)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $cx $cy]
        }
      }
      lassign $nearest distance cx cy
      if {$vertical} {
        if {$y0 < $cy - $half} {
          lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$cy - $half}]]
        }
        if {$y1 > $cy + $half} {
          lappend blockages [odb::dbObstruction_create $block $layer $x0 [expr {$cy + $half}] $x1 $y1]
        }
      } else {
        if {$x0 < $cx - $half} {
          lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 [expr {$cx - $half}] $y1]
        }
        if {$x1 > $cx + $half} {
          lappend blockages [odb::dbObstruction_create $block $layer [expr {$cx + $half}] $y0 $x1 $y1]
        }
      }
    }
  }
  puts "trunk: [llength $blockages] far ends of pieces below M6 blocked for one round"
  return $blockages
}

# Route the trunk nets again that left wire below M6
# The router takes the last few tenths of a micron to a pin on M4 or M5
# where that is cheaper than a straight stack, mostly where the nearest
# free M6 track over the pin is taken. A net that still does so after it
# was routed again alone is routed again with every net whose wire lies
# within reach of its pieces, which frees those tracks. With alone_first
# 0 every round takes the neighbours at once. With block_far 1 the far end
# of each piece is blocked while the round routes. Returns the number of
# detailed router calls.
proc route_trunks_again {trunk_nets landing_um reach_um max_rounds alone_first block_far label drc_report} {
  set block [ord::get_db_block]
  set landing [ord::microns_to_dbu $landing_um]
  set reach [ord::microns_to_dbu $reach_um]
  set previous {}
  set rounds 0
  set calls 0
  set below [trunk_wire_below $trunk_nets $landing]
  while {[dict size $below] > 0 && $rounds < $max_rounds} {
    incr rounds
    set names [dict keys $below]
    set boxes {}
    dict for {name pieces} $below {
      if {!$alone_first || $name in $previous} {
        lappend boxes {*}$pieces
      }
    }
    if {[llength $boxes]} {
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getName] in $names || [$net getWire] eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        set near 0
        while {!$near && [$shapes next $shape]} {
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMin] < $x1 + $reach && $x0 - $reach < [$shape xMax]
                && [$shape yMin] < $y1 + $reach && $y0 - $reach < [$shape yMax]} {
              set near 1
              break
            }
          }
        }
        if {$near} {
          lappend names [$net getName]
        }
      }
    }
    puts "$label: round $rounds, [dict size $below] trunk nets with wire below M6, [llength $names] nets routed again"
    set previous [dict keys $below]
    global_route -start_incremental
    foreach name $names {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    set blockages [expr {$block_far ? [block_far_ends $below $landing] : {}}]
    detailed_route -output_drc $drc_report -verbose 1 -first_nets $names
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    incr calls
    set below [trunk_wire_below $trunk_nets $landing]
  }
  puts "$label: [dict size $below] trunk nets left with wire below M6 after $rounds rounds"
  return $calls
}
