# Timing repair after the clock trees of scid

source [file join [file dirname [info script]] setup.tcl]

set_thread_count $late_threads

# Read the trees with the slow and fast corners
# The macros have one typical view, which serves both corners.
read_db $build_dir/tree.odb
define_corners slow fast
foreach lib $env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Keep the spare flip-flops from now on
# They stayed free for the tree builder, which stops at a kept register.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "cts: $kept spare flip-flops kept"

# Source the constraints again on the built trees
# Port budgets count from the mean clock arrival at the registers, which
# the sign-off helper finds once clock_tree_built is set and the clocks are
# propagated over estimated wires.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding

# Free scan_en for hold
# Shift paths then get hold repair, and only the shift mode times its setup.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Report slack per corner
proc report_corners {stage} {
  global report_dir
  foreach corner {slow fast} {
    puts [format "%s: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
      -digits 1 > $report_dir/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
      -digits 1 > $report_dir/${stage}_${corner}_hold.rpt
  }
}
estimate_parasitics -placement
report_corners tree

# Repair slew and load, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin

# Repair setup and hold once more
# Hold repair moves cells to make room for its buffers, which cost the
# worst path 12 ps. A second round takes that back and 10 ps more.
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose

# Report the repaired design
estimate_parasitics -placement
report_corners cts
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $report_dir/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_design_area > $report_dir/cts_area.rpt

save_stage cts
write_verilog $build_dir/cts.v
puts "flow: saved $build_dir/cts.v"

# Route globally for congestion and clock parasitics
# The clock check reads the SPEF of the slow corner, since the trees have
# no detailed wires yet.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/cts_congestion.rpt
estimate_parasitics -global_routing -spef_file $build_dir/cts.spef
report_corners routed
