# Placement of scid

source [file join [file dirname [info script]] setup.tcl]

load_stage power
apply_padding

# Spread the cells
global_placement -timing_driven -routability_driven -density $place_density

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup on ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/placed_wns.rpt
report_tns -digits 1 >> $report_dir/placed_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/placed_wns.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $report_dir/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt
report_design_area > $report_dir/placed_area.rpt
puts [format "placed: setup WNS %.1f ps, TNS %.1f ps at the slow corner" [worst_slack -max] [total_negative_slack -max]]

save_stage placed

# Report congestion from a trial global route
global_route -allow_congestion -verbose -congestion_report_file $report_dir/placed_congestion.rpt
