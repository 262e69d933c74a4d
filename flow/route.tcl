# Routing of scid

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trunk.tcl]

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

# Route the clock trunks first
# Their stacks then take the straight way up from the pins to M6 before
# signal wires fill the tracks beside them.
set block [ord::get_db_block]
set trunk_nets [trunk_net_names]
puts "route: [llength $trunk_nets] trunk nets routed first"
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -first_nets $trunk_nets
set calls 1
while {[rule_violations $report_dir/route_drc.rpt] > 0 && $calls < $route_calls} {
  puts "route: call $calls left [rule_violations $report_dir/route_drc.rpt] rule violations"
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  incr calls
}
incr calls [route_trunks_again $trunk_nets $route_trunk_landing $route_trunk_reach $route_trunk_rounds 1 0 route $report_dir/route_drc.rpt]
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
