# Routing of scid

source [file join [file dirname [info script]] setup.tcl]

load_clocked_stage cts
apply_padding
set_thread_count $late_threads
connect_supplies

# Free scan_en for hold
# As after the trees, the shift paths keep their hold repair, and only the
# shift mode times their setup.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Route globally
# Overflow stops the stage here.
global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global

# Repair timing on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
connect_supplies
estimate_parasitics -global_routing
report_stage_timing repaired

# Route in detail
# A call that ends with violations leaves its wires in place, and the next
# call goes on from them. The database is saved before extraction, which
# drops the router's patches.
proc rule_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Route the clock trunks first
# Their stacks then take the straight way up from the pins to M6 before
# signal wires fill the tracks beside them. A net that drives no register
# or macro clock pin is a trunk net.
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
puts "route: [llength $trunk_nets] trunk nets routed first"
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -first_nets $trunk_nets
set calls 1
while {[rule_violations $report_dir/route_drc.rpt] > 0 && $calls < $route_calls} {
  puts "route: call $calls left [rule_violations $report_dir/route_drc.rpt] rule violations"
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  incr calls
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
          dict lappend found $name $piece
        }
      }
    }
  }
  return $found
}

# Route the trunk nets again that left wire below M6
# The router takes the last few tenths of a micron to a pin on M4 or M5
# where that is cheaper than a straight stack, mostly where the nearest
# free M6 track over the pin is taken. A net that still does so after it
# was routed again alone is routed again with every net whose wire lies
# within route_trunk_reach of its pieces, which frees those tracks.
set landing [ord::microns_to_dbu $route_trunk_landing]
set reach [ord::microns_to_dbu $route_trunk_reach]
set previous {}
set rounds 0
set below [trunk_wire_below $trunk_nets $landing]
while {[dict size $below] > 0 && $rounds < $route_trunk_rounds} {
  incr rounds
  set names [dict keys $below]
  set boxes {}
  dict for {name pieces} $below {
    if {$name in $previous} {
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
  puts "route: round $rounds, [dict size $below] trunk nets with wire below M6, [llength $names] nets routed again"
  set previous [dict keys $below]
  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -first_nets $names
  incr calls
  set below [trunk_wire_below $trunk_nets $landing]
}
puts "route: [dict size $below] trunk nets left with wire below M6 after $rounds rounds"
if {[rule_violations $report_dir/route_drc.rpt] > 0} {
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  incr calls
}
puts "route: $calls calls of the detailed router left [rule_violations $report_dir/route_drc.rpt] rule violations"
save_stage routed

# Report the routed design
extract_routes $build_dir/routed.spef
report_stage_timing routed
report_wire_length -summary > $report_dir/routed_wire.rpt
report_design_area > $report_dir/routed_area.rpt
