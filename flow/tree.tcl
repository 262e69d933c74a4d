# Clock trees of scid

source [file join [file dirname [info script]] setup.tcl]

load_stage stitched
apply_padding
set_thread_count $late_threads
set block [ord::get_db_block]

# Free scan_en for hold
# Shift paths then get hold repair, and only the shift mode times its setup.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Give every macro clock pin a buffer of its own
# The tree builder would put the macros on a tree of their own and clock
# them well ahead of their flip-flops. Behind a buffer the pin becomes a
# leaf of the register tree, balanced like the branch of a clock gate, and
# no clock gate drives it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [[$inst findITerm clk] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {[instance_pin_edge $inst] eq "west" ? $x - 1.0 : $x + 1.0}]
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  insert_buffer -buffer_cell $tree_macro_buffer -load_pins [get_pins "[$inst getName]/clk"] \
    -location [list $x $y] -buffer_name clock_macro_$name -net_name clock_macro_$name
}
detailed_placement

# Build the trees
# Trunks are estimated on M6 and M7, the only layers that they may use.
# The root nets get no non-default rule. Double spacing on M6 and M7 keeps
# them off the tracks beside a reserved one, which leaves one track in four
# and makes their via stacks jog below M6 to reach it.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $tree_max_skew -max_slew $tree_max_slew -apply_ndr none -root_buf $tree_root_buffer \
  -buf_list $tree_buffers \
  -distance_between_buffers $tree_buffer_distance -sink_clustering_max_diameter $tree_cluster_diameter
set_propagated_clock [all_clocks]
detailed_placement

# Measure the mean insertion delay of each clock
proc mean_insertion {clock} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Delay the earlier tree at its root
# The crossings between core_clk and axi_clk are timed single-cycle paths,
# so the mean insertion delays of the two trees are brought together.
estimate_parasitics -placement
set means [dict create core_clk [mean_insertion core_clk] axi_clk [mean_insertion axi_clk]]
puts [format "tree: mean insertion delay %.1f ps on core_clk, %.1f ps on axi_clk" \
  [dict get $means core_clk] [dict get $means axi_clk]]
set early [expr {[dict get $means axi_clk] < [dict get $means core_clk] ? "axi_clk" : "core_clk"}]
set late [expr {$early eq "axi_clk" ? "core_clk" : "axi_clk"}]

# Find the longest unbranched stretch of the earlier tree's root
# The delay buffers go into it, evenly spread between its ends, where the
# route of the trunk already runs. Side by side at the port, the nets
# between them are too short to reach M6 and would be routed below it.
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set box [[$block findBTerm $early] getBBox]
set driver_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set net [[$block findBTerm $early] getNet]
set longest -1
while {[llength [net_loads $net]] == 1} {
  set input [lindex [net_loads $net] 0]
  set load_place [cell_centre [$input getInst]]
  set length [expr {abs([lindex $load_place 0] - [lindex $driver_place 0]) + abs([lindex $load_place 1] - [lindex $driver_place 1])}]
  if {$length > $longest} {
    set longest $length
    set stretch_start $driver_place
    set stretch_input $input
  }
  set net NULL
  foreach iterm [[$input getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} break
  set driver_place $load_place
}
set stretch_load [$stretch_input getInst]
puts [format "tree: delay buffers of %s go ahead of %s, %.1f um from its driver" \
  $early [$stretch_load getName] [ord::dbu_to_microns $longest]]

# Spread the delay buffers along the stretch
proc spread_delay_buffers {start input} {
  set block [ord::get_db_block]
  set chain {}
  set net [$input getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_delay_* [$driver getName]]} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  lassign $start start_x start_y
  lassign [cell_centre [$input getInst]] end_x end_y
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set step 0
  foreach inst $chain {
    incr step
    set share [expr {double($step) / ([llength $chain] + 1)}]
    set x [expr {round($start_x + ($end_x - $start_x) * $share)}]
    set y [expr {round($start_y + ($end_y - $start_y) * $share)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
    set y [expr {[$core yMin] + max(0, ($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
    $inst setLocation $x $y
  }
}

set added 0
while {[dict get $means $late] - [dict get $means $early] > $tree_balance_tolerance && $added < $tree_balance_buffers} {
  lassign [cell_centre $stretch_load] load_x load_y
  insert_buffer -buffer_cell $tree_delay_buffer -net [[$stretch_input getNet] getName] \
    -location [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]] \
    -buffer_name clock_delay_$early -net_name clock_delay_$early
  incr added
  spread_delay_buffers $stretch_start $stretch_input
  estimate_parasitics -placement
  dict set means $early [mean_insertion $early]
}
detailed_placement
puts [format "tree: %d buffers ahead of %s, mean insertion delay %.1f ps against %.1f ps" \
  $added $early [dict get $means $early] [dict get $means $late]]

# Delay the earliest leaf nets of core_clk
# The tree builder balances a clock gate's input pin against the register
# pins beside it, as if the gate and its own subtree took no time, so
# registers without a gate arrive about 20 ps before gated ones and the
# spread after routing reached 60 ps. A buffer goes ahead of the driver of
# each leaf net whose first register lies more than tree_lift_window below
# the latest one, unless its last register would then pass the latest. It
# stands halfway along the trunk to that driver, because beside the driver
# the net between them is too short to reach M6: so placed, the router left
# one trunk net in 657 below M6 after six rounds. A second round takes the
# leaves that are still early.
proc leaf_arrivals {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict lappend leaves [[$inst findITerm CLK] getNet] [get_property $pin arrival_max_rise]
  }
  return $leaves
}
set lifted 0
for {set round 0} {$round < $tree_lift_rounds} {incr round} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals]
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
  set drivers {}
  dict for {net arrivals} $leaves {
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    if {$first >= $latest - $tree_lift_window || $last + $tree_lift_delay > $latest} continue
    lappend drivers [[$net getFirstOutput] getInst]
  }
  foreach driver $drivers {
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set upstream [[[$driver findITerm $pin] getNet] getFirstOutput]
    lassign [cell_centre $driver] x y
    if {$upstream ne "NULL"} {
      lassign [cell_centre [$upstream getInst]] up_x up_y
      set x [expr {($x + $up_x) / 2}]
      set y [expr {($y + $up_y) / 2}]
    }
    set name [string map {\\ {} . _ [ _ ] _ $ _} [$driver getName]]
    insert_buffer -buffer_cell $tree_delay_buffer -load_pins [get_pins "[$driver getName]/$pin"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_lift_${round}_$name -net_name clock_lift_${round}_$name
    incr lifted
  }
  puts [format "tree: round %d, %d early leaf nets delayed, latest register at %.1f ps" $round [llength $drivers] $latest]
}
detailed_placement
estimate_parasitics -placement
set arrivals [concat {*}[dict values [leaf_arrivals]]]
puts [format "tree: %d lift buffers, core_clk registers at %.1f to %.1f ps" $lifted \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Reorder each chain by clock leaf
# Neighbours in a chain on different leaf nets see the skew between them,
# which costs hold buffers at the fast corner. Each chain keeps its
# flip-flops, a strip of a few bands across the core, and takes them one
# leaf net after the other from west to east, each along the serpentine.
set chains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set chain [[odb::dbIntProperty_find $inst scan_chain] getValue]
  set position [[odb::dbIntProperty_find $inst scan_position] getValue]
  dict lappend chains $chain [list $position [[$inst findITerm CLK] getNet] $inst]
}
proc mean_x {insts} {
  set xs [lmap inst $insts {[$inst getBBox] xMin}]
  expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}
}

# Return the clock gate above a leaf net, or the root net of an ungated one
proc leaf_gate {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [$net getName]
}

# A chain takes the leaf nets of one clock gate one after the other, so
# that most of its changes of leaf net stay behind one gate, where the
# clock paths part late and share most of their derated delay.
set leaf_changes 0
dict for {chain members} $chains {
  set groups {}
  foreach member [lsort -integer -index 0 $members] {
    lassign $member position net inst
    dict lappend groups $net $inst
  }
  set gates {}
  dict for {net group} $groups {
    dict lappend gates [leaf_gate $net] [list [mean_x $group] $group]
  }
  set ranked [lmap {gate leaves} $gates {
    list [mean_x [concat {*}[lmap leaf $leaves {lindex $leaf 1}]]] $leaves
  }]
  set order {}
  foreach entry [lsort -real -index 0 $ranked] {
    foreach leaf [lsort -real -index 0 [lindex $entry 1]] {
      lappend order {*}[lindex $leaf 1]
    }
  }
  set previous [$block findNet scan_head_$chain]
  set last_net ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set out_input [[$block findInst scan_out_buffer_$chain] findITerm A]
  $out_input disconnect
  $out_input connect $previous
  set position 0
  foreach inst $order {
    [odb::dbIntProperty_find $inst scan_position] setValue $position
    incr position
  }
  incr leaf_changes [expr {[dict size $groups] - 1}]
}
puts "tree: chains reordered by clock leaf, $leaf_changes changes of leaf net along the chains"

# Remove buffers that drive nothing now
# Placement repair had buffered some long chain links, which the new order
# leaves without loads. Spare buffers are kept.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "tree: removed $removed buffers without loads"

# Sort the clock nets into trunk and leaf nets
# A net that drives a register or macro clock pin is a leaf net. The others
# are trunk nets, which set_routing_layers -clock keeps on M6 and M7.
set trunk_nets {}
set leaf_nets {}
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
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    if {$leaf} {
      lappend leaf_nets [$net getName]
    } else {
      lappend trunk_nets [$net getName]
    }
  }
}
puts "tree: [llength $trunk_nets] trunk nets on $clock_layers, [llength $leaf_nets] leaf nets on $leaf_layers"

# Move every trunk cell onto stack sites
# A pin of a trunk net must reach M6 and M7 by a straight via stack. Where a
# pair of M5 straps or a reserved track lies above it, the router steps
# aside below M6, which the trunk check counts. Cells that stand well stay,
# the others take the nearest place where every trunk pin has a stack site,
# and all of them are set FIRM, so that later placement moves the other
# cells around them.
set tech [[ord::get_db] getTech]

# Collect the supply shapes of M5 to M7 in 1 um buckets
set bucket [ord::microns_to_dbu 1.0]
set stack_layers {M5 M6 M7}
set blockages [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        lassign [$shape getViaXY] x y
        set boxes [lmap box [$via getBoxes] {
          if {[$box getTechLayer] eq "NULL"} continue
          list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }]
      } else {
        set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach box $boxes {
        lassign $box layer_name x0 y0 x1 y1
        if {$layer_name ni $stack_layers} continue
        for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
          for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
            dict lappend blockages "$layer_name $column $row" [list $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
}

# Note each stack layer's tracks, width and spacing
set stack_reach [ord::microns_to_dbu $tree_stack_reach]
set layer_info [dict create]
foreach layer_name $stack_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  dict set layer_info $layer_name [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}] \
    [$layer getWidth] [$layer getSpacing]]
}

# Say whether a landing box clears every supply shape by the layer spacing
proc landing_clear {layer_name x0 y0 x1 y1} {
  global blockages bucket layer_info
  set spacing [lindex [dict get $layer_info $layer_name] 3]
  set x0 [expr {$x0 - $spacing}]
  set y0 [expr {$y0 - $spacing}]
  set x1 [expr {$x1 + $spacing}]
  set y1 [expr {$y1 + $spacing}]
  for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
    for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
      if {![dict exists $blockages "$layer_name $column $row"]} continue
      foreach box [dict get $blockages "$layer_name $column $row"] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
          return 0
        }
      }
    }
  }
  return 1
}

# List the free tracks of a layer between two coordinates
# Every reserved_every-th track, counted from the first, is reserved.
proc free_tracks {layer_name low high} {
  global layer_info reserved_layers reserved_every
  lassign [dict get $layer_info $layer_name] first pitch
  set index [expr {max(0, int(ceil(double($low - $first) / $pitch)))}]
  set tracks {}
  for {set track [expr {$first + $index * $pitch}]} {$track <= $high} {incr track $pitch} {
    if {$layer_name ni $reserved_layers || $index % $reserved_every != 0} {
      lappend tracks $track
    }
    incr index
  }
  return $tracks
}

# Say whether a pin bar has a straight stack to free M5, M6 and M7 tracks
# Each of the M5, M6 and M7 tracks may lie up to one pitch beyond the bar
# or the track below. The M5 track keeps one more pitch from a strap, which
# rules out the track between the two straps of a pair, from which the
# router was seen to step past the second strap on M4. The M6 and M7
# landings must also stay clear of supply shapes for tree_stack_reach along
# their own layer. Where an M8 strap crosses an M5 strap, the pads of the
# supply stacks close every M6 track across the strap and the M7 tracks
# beside it, and the router left such a pin below M6 for up to 0.62 um.
proc stack_site {x0 y0 x1 y1} {
  global layer_info stack_reach
  lassign [dict get $layer_info M5] - pitch5 width5
  lassign [dict get $layer_info M6] - pitch6 width6
  lassign [dict get $layer_info M7] - pitch7 width7
  foreach x5 [free_tracks M5 [expr {$x0 - $pitch5}] [expr {$x1 + $pitch5}]] {
    if {![landing_clear M5 [expr {$x5 - $width5 / 2 - $pitch5}] $y0 [expr {$x5 + $width5 / 2 + $pitch5}] $y1]} continue
    foreach y6 [free_tracks M6 [expr {$y0 - $pitch6}] [expr {$y1 + $pitch6}]] {
      if {![landing_clear M6 [expr {$x5 - $stack_reach}] [expr {$y6 - $width6 / 2}] [expr {$x5 + $stack_reach}] [expr {$y6 + $width6 / 2}]]} continue
      foreach x7 [free_tracks M7 [expr {$x5 - $pitch7}] [expr {$x5 + $pitch7}]] {
        if {[landing_clear M7 [expr {$x7 - $width7 / 2}] [expr {$y6 - $stack_reach}] [expr {$x7 + $width7 / 2}] [expr {$y6 + $stack_reach}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Return the vertical M1 bars of a master pin for a cell placed at x y
# Vias land on the bars. The short horizontal stubs of a pin are too
# narrow for a cut's enclosure.
proc pin_bars {mterm x y orient width height} {
  set bars {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set x0 [$geometry xMin]
      set y0 [$geometry yMin]
      set x1 [$geometry xMax]
      set y1 [$geometry yMax]
      if {$y1 - $y0 <= $x1 - $x0} continue
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend bars [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $bars
}

# Say whether every trunk pin of a cell placed at x y has a stack site
proc cell_on_stack_sites {inst mterms x y orient} {
  set master [$inst getMaster]
  foreach mterm $mterms {
    foreach bar [pin_bars $mterm $x $y $orient [$master getWidth] [$master getHeight]] {
      if {![stack_site {*}$bar]} {
        return 0
      }
    }
  }
  return 1
}

# Return the centre of a master pin for a cell placed at x y
proc pin_centre {mterm x y orient width height} {
  set box [$mterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient in {MY R180}} {
    set cx [expr {$width - $cx}]
  }
  if {$orient in {MX R180}} {
    set cy [expr {$height - $cy}]
  }
  list [expr {$x + $cx}] [expr {$y + $cy}]
}

# Say whether every trunk pin of a cell placed at x y keeps its distance
# Pins of one trunk net closer than tree_pin_spacing are joined by the
# router on M2 to M5 as if the whole net were the way into a pin. On the
# layout of 4d3cb31 the nets with two pins under 1.3 um apart held 43 of
# the 53 trunk pieces below M6, and none of the 99 nets whose closest pins
# lay 1.3 to 3 um apart held one.
proc cell_spaced {inst mterms x y orient} {
  global trunk_pin_spacing_dbu
  set master [$inst getMaster]
  foreach mterm $mterms {
    lassign [pin_centre $mterm $x $y $orient [$master getWidth] [$master getHeight]] px py
    set net [[$inst findITerm [$mterm getName]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
      if {$distance < $trunk_pin_spacing_dbu} {
        return 0
      }
    }
  }
  return 1
}

# Index the rows by height
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Index the cells that placement will not move
set taken [dict create]
proc take {x0 y0 x1 y1} {
  global taken bucket
  for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
    for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
      dict lappend taken "$column $row" [list $x0 $y0 $x1 $y1]
    }
  }
}
proc is_free {x0 y0 x1 y1} {
  global taken bucket
  for {set column [expr {$x0 / $bucket}]} {$column <= ($x1 - 1) / $bucket} {incr column} {
    for {set row [expr {$y0 / $bucket}]} {$row <= ($y1 - 1) / $bucket} {incr row} {
      if {![dict exists $taken "$column $row"]} continue
      foreach box [dict get $taken "$column $row"] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
          return 0
        }
      }
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the nearest free place where every trunk pin has a stack site
# The places within search_sites and search_rows are tried in order of
# their distance, and the first that is free, keeps the pin spacing and
# has a stack site for every trunk pin is taken.
proc stack_place {inst mterms search_sites search_rows} {
  global rows row_height site_width
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [$box xMin]
  set y [$box yMin]
  set steps {}
  for {set row_step -$search_rows} {$row_step <= $search_rows} {incr row_step} {
    for {set step -$search_sites} {$step <= $search_sites} {incr step} {
      lappend steps [list [expr {abs($step) * $site_width + abs($row_step) * $row_height}] $step $row_step]
    }
  }
  foreach candidate [lsort -integer -index 0 $steps] {
    lassign $candidate cost step row_step
    set new_x [expr {$x + $step * $site_width}]
    set row_y [expr {$y + $row_step * $row_height}]
    if {![dict exists $rows $row_y]} continue
    foreach segment [dict get $rows $row_y] {
      lassign $segment low high orient
      if {$new_x < $low || $new_x + $width > $high} continue
      if {![is_free $new_x $row_y [expr {$new_x + $width}] [expr {$row_y + $height}]]} continue
      if {![cell_spaced $inst $mterms $new_x $row_y $orient]} continue
      if {![cell_on_stack_sites $inst $mterms $new_x $row_y $orient]} continue
      return [list $cost $new_x $row_y $orient]
    }
  }
  return {}
}

# Hold the trunk cells that stand on stack sites
set trunk_pin_spacing_dbu [ord::microns_to_dbu $tree_pin_spacing]
set trunk_cells [dict create]
foreach net_name $trunk_nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    dict lappend trunk_cells [$iterm getInst] [$iterm getMTerm]
  }
}
proc cell_placed_well {inst mterms} {
  set box [$inst getBBox]
  expr {[cell_spaced $inst $mterms [$box xMin] [$box yMin] [$inst getOrient]]
    && [cell_on_stack_sites $inst $mterms [$box xMin] [$box yMin] [$inst getOrient]]}
}
set misplaced {}
dict for {inst mterms} $trunk_cells {
  if {![cell_placed_well $inst $mterms]} {
    lappend misplaced $inst
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Move the others to the nearest stack sites
# Buffers go first, so that of a buffer beside the clock gate that it
# drives or is driven by, the buffer moves and the gate stays by its
# registers. A cell that its neighbour's move has already spaced stays
# where it is, unless a moved cell took its place.
set moved 0
set farthest 0
set site_search 60
set row_search 8
set buffers {}
set gates {}
foreach inst $misplaced {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend buffers $inst
  }
}
foreach inst [concat $buffers $gates] {
  set place [stack_place $inst [dict get $trunk_cells $inst] $site_search $row_search]
  if {![llength $place]} {
    puts "tree: no stack site near [$inst getName]"
    continue
  }
  lassign $place cost new_x new_y orient
  if {$cost > 0} {
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
    set farthest [expr {max($farthest, $cost)}]
    incr moved
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
detailed_placement
set off_sites 0
set crowded 0
dict for {inst mterms} $trunk_cells {
  set box [$inst getBBox]
  incr off_sites [expr {![cell_on_stack_sites $inst $mterms [$box xMin] [$box yMin] [$inst getOrient]]}]
  incr crowded [expr {![cell_spaced $inst $mterms [$box xMin] [$box yMin] [$inst getOrient]]}]
}
puts [format "tree: %d trunk cells, %d moved onto stack sites (at most %.2f um), %d off them and %d closer than %.1f um to a pin of their net after placement" \
  [dict size $trunk_cells] $moved [ord::dbu_to_microns $farthest] $off_sites $crowded $tree_pin_spacing]

run_hook after_clock_tree

# Report the trees at the slow corner
estimate_parasitics -placement
report_cts -out_file $report_dir/tree_cts.rpt
report_clock_latency -digits 1 > $report_dir/tree_latency.rpt
report_clock_skew -digits 1 >> $report_dir/tree_latency.rpt
foreach clock $clock_pins {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set macro_arrivals [lmap pin $pins {
    if {![string match */clk [get_full_name $pin]]} continue
    get_property $pin arrival_max_rise
  }]
  puts [format "tree: %s, %d clock pins, insertion %.1f to %.1f ps, macros %s" $clock [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[llength $macro_arrivals] ? [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]] : "none"}]]
}

save_stage tree
