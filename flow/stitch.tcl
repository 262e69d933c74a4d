# Scan chain stitching of scid

source [file join [file dirname [info script]] setup.tcl]

load_stage placed
apply_padding
set_thread_count $late_threads
set block [ord::get_db_block]
set db [ord::get_db]

# Free scan_en for hold
# The functional constraints hold scan_en at 0, which leaves the shift paths
# untimed for hold. With it free, repairs see the hold checks of both modes.
# Its setup stays out, because only the shift mode switches it, at 100 MHz.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Order the flip-flops along a serpentine
# Bands of scan_band_height run across the core, and each band is walked
# east and west in turn, so that neighbours in a chain stand close together.
set core [$block getCoreArea]
set band [ord::microns_to_dbu $scan_band_height]
proc serpentine_key {inst} {
  global core band
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}
set domains {core_clk {} axi_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set property [odb::dbStringProperty_find $inst scan_clock]
  if {$property eq "NULL"} {
    error "stitch: [$inst getName] has no clock domain from the scan stage"
  }
  dict lappend domains [$property getValue] [list {*}[serpentine_key $inst] $inst]
}
dict for {clock members} $domains {
  dict set domains $clock [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $members]] {lindex $item 2}]
}

# Cut the core_clk order into equal chains
set core_flops [dict get $domains core_clk]
set core_chains [expr {$scan_chains - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {[llength $core_flops] / $core_chains + ($chain < [llength $core_flops] % $core_chains)}]
  lappend chains [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains [dict get $domains axi_clk]

# Add a buffer at a given place
proc add_buffer {name x y input output} {
  global block db scan_port_buffer
  set inst [odb::dbInst_create $block [$db findMaster $scan_port_buffer] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Free the scan outputs from their shared tie
set tied {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {[$bterm getNet] ne "NULL"} {
    lappend tied [$bterm getNet]
  }
  $bterm disconnect
}
foreach net [lsort -unique $tied] {
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Stitch scan_in, the flip-flops and scan_out of every chain
# SDFH has QN only, so each flip-flop inverts and a chain inverts when its
# length is odd. Every port gets a buffer of its own at its pin.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set head [odb::dbNet_create $block scan_head_$chain]
  set box [$in_port getBBox]
  add_buffer scan_in_buffer_$chain [$box xMin] [$core yMin] $in_net $head
  set previous $head
  set position 0
  foreach inst $flops {
    odb::dbIntProperty_create $inst scan_chain $chain
    odb::dbIntProperty_create $inst scan_position $position
    incr position
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set box [$out_port getBBox]
  add_buffer scan_out_buffer_$chain [$box xMin] [$core yMin] $previous $out_net
  lappend lengths [llength $flops]
  puts [format "stitch: chain %d, %d flip-flops, %s" $chain [llength $flops] [expr {[llength $flops] % 2 ? "inverting" : "in phase"}]]
}

# Check the balance of the core_clk chains
set core_lengths [lrange $lengths 0 end-1]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set imbalance [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "stitch: core_clk chains of %d to %d flip-flops, imbalance %.2f%%" $shortest $longest $imbalance]
if {$imbalance > $scan_imbalance_pct} {
  error "stitch: core_clk chains differ by more than $scan_imbalance_pct%"
}

# Replace the scan_en buffers of placement by a balanced tree
# Placement repair buffered scan_en as a constant net, fanout first, which
# gave a tree of 14 levels. The new tree splits the loads into quarters by
# place until a group fits one buffer.
set enable_net [[$block findBTerm scan_en] getNet]
set old_buffers {}
set frontier [list $enable_net]
set enable_loads {}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend frontier [[$inst findITerm Y] getNet]
    } else {
      lappend enable_loads $iterm
    }
  }
}
foreach iterm $enable_loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne $enable_net} {
    odb::dbNet_destroy $net
  }
}
puts "stitch: removed [llength $old_buffers] scan_en buffers of placement"

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc split_by_place {items} {
  set points [lmap item $items {list {*}[iterm_xy $item] $item}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}
set enable_buffers 0
proc build_enable_tree {loads level} {
  global block db scan_enable_fanout scan_enable_buffer enable_buffers
  if {[llength $loads] > $scan_enable_fanout} {
    set groups {}
    foreach half [split_by_place $loads] {
      lappend groups {*}[split_by_place $half]
    }
    set loads [lmap group $groups {
      if {![llength $group]} continue
      build_enable_tree $group [expr {$level + 1}]
    }]
  }
  set xs [lmap iterm $loads {lindex [iterm_xy $iterm] 0}]
  set ys [lmap iterm $loads {lindex [iterm_xy $iterm] 1}]
  set inst [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] scan_enable_buffer_$enable_buffers]
  set net [odb::dbNet_create $block scan_enable_$enable_buffers]
  incr enable_buffers
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return [$inst findITerm A]
}
[build_enable_tree $enable_loads 0] connect $enable_net
puts "stitch: scan_en drives [llength $enable_loads] pins through $enable_buffers buffers"

# Legalize and repair the new nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report timing with scan_en free
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/stitched_wns.rpt
report_tns -digits 1 >> $report_dir/stitched_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/stitched_wns.rpt
puts [format "stitch: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps with ideal clocks and scan_en free" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

save_stage stitched
write_verilog $build_dir/stitched.v
puts "flow: saved $build_dir/stitched.v"
