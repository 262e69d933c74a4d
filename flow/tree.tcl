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
estimate_parasitics -placement
clock_tree_synthesis -max_skew $tree_max_skew -max_slew $tree_max_slew \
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
set root_net [[$block findBTerm $early] getNet]
set box [[$block findBTerm $early] getBBox]
set port_x [ord::dbu_to_microns [$box xMin]]
set port_y [ord::dbu_to_microns [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]]
set added 0
while {[dict get $means $late] - [dict get $means $early] > $tree_balance_tolerance && $added < $tree_balance_buffers} {
  insert_buffer -buffer_cell $tree_delay_buffer -net [$root_net getName] -location [list $port_x $port_y] \
    -buffer_name clock_delay_$early -net_name clock_delay_$early
  incr added
  estimate_parasitics -placement
  dict set means $early [mean_insertion $early]
}
detailed_placement
puts [format "tree: %d buffers ahead of %s, mean insertion delay %.1f ps against %.1f ps" \
  $added $early [dict get $means $early] [dict get $means $late]]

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
set leaf_changes 0
dict for {chain members} $chains {
  set groups {}
  foreach member [lsort -integer -index 0 $members] {
    lassign $member position net inst
    dict lappend groups $net $inst
  }
  set ranked [lmap {net group} $groups {
    set xs [lmap inst $group {[$inst getBBox] xMin}]
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $group
  }]
  set order {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend order {*}[lindex $entry 1]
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
# leaves without loads.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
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
