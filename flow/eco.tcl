# Timing ECO of scid

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trunk.tcl]

load_clocked_stage routed 1
set_max_transition $eco_max_slew [current_design]
apply_padding
set_thread_count $late_threads
set block [ord::get_db_block]

# Free scan_en for hold
# As after the trees, the shift paths keep their hold repair, and only the
# shift mode times their setup.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Count what is left to repair on the extracted routes
# Slack counts as missed below the margin that the repair aims at.
proc setup_missed {} {
  expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast]) < $::eco_setup_margin}
}
proc hold_missed {} {
  expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $::eco_hold_margin}
}
proc limits_missed {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0}
}
report_stage_timing eco_0

# Note the pins of every signal net
# A net counts as changed when any of its pins is new, gone, swapped, or
# sits on a cell that was resized or moved.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Repair in rounds on the routed database
# A round repairs only what misses, because hold repair also pads ends that
# meet hold narrowly. It places only new and resized cells, tears up the
# wires of the nets whose pins changed and routes them again, so the rest
# of the routing stays as it was. Rounds stop once setup no longer gains.
set rounds 0
set gain 1.0
run_hook before_eco
while {$rounds < $eco_rounds && $gain > 0.5 && ([setup_missed] || [hold_missed] || [limits_missed])} {
  incr rounds
  set start_slack [worst_slack -max -corner slow]
  set before [net_pins]
  set states {}
  foreach inst [$block getInsts] {
    dict set states $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  if {[limits_missed]} {
    repair_design
  }
  if {[setup_missed]} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[hold_missed]} {
    repair_hold $eco_hold_margin
  }

  # Lock the cells that kept their master and place
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $inst]
        && [dict get $states $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  connect_supplies

  # Tear up the nets whose pins changed
  set after [net_pins]
  set touched 0
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: round $rounds routes $touched nets again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  save_stage eco
  extract_routes $build_dir/eco.spef
  report_stage_timing eco_$rounds
  set gain [expr {[hold_missed] || [limits_missed] ? 1.0 : [worst_slack -max -corner slow] - $start_slack}]
}

# Clear the clock trunks of wire below M6
# The rounds above can move signal wires onto the tracks over trunk pins,
# so the trunks are cleared after them.
set trunk_calls [route_trunks_again [trunk_net_names] $route_trunk_landing $eco_trunk_reach $eco_trunk_rounds 0 1 eco \
  $report_dir/eco_drc.rpt]
if {$trunk_calls > 0} {
  if {[rule_violations $report_dir/eco_drc.rpt] > 0} {
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  }
  puts "eco: [rule_violations $report_dir/eco_drc.rpt] rule violations after the trunk rounds"
  save_stage eco
  extract_routes $build_dir/eco.spef
  report_stage_timing eco_trunks
}

# Pass the routed database on unchanged when nothing misses
# It is copied, because the database in the session has been extracted.
if {$rounds == 0 && $trunk_calls == 0} {
  file copy -force $build_dir/routed.odb $build_dir/eco.odb
  file copy -force $build_dir/routed.def $build_dir/eco.def
  puts "eco: nothing to repair, the routed database goes on unchanged"
}
