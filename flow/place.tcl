# Placement of scid

source [file join [file dirname [info script]] setup.tcl]

load_stage power
apply_padding

# Spread the cells
global_placement -timing_driven -routability_driven -density $place_density

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Add the spare-cell islands
# They come after the port buffers, which stand at the die edge and must
# be within reach of an island too.
source [file join [file dirname [info script]] spares.tcl]
detailed_placement

# Repair setup on ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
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

# Report the density of the front end and the decoder
set block [ord::get_db_block]
set core [$block getCoreArea]
set boundary [expr {[$core xMin] + $front_end_share * [$core dx]}]
set regions [dict create \
  "front end" [list [$core xMin] $boundary] \
  decoder [list $boundary [$core xMax]]]
dict for {region span} $regions {
  lassign $span low high
  set free [expr {double($high - $low) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < $low || $centre >= $high} continue
    set area [expr {double([$box dx]) * [$box dy]}]
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  puts [format "placed: %s density %.1f%% of the area beside its macros" $region [expr {100 * $cells / $free}]]
}

save_stage placed

# Report congestion from a trial global route
global_route -allow_congestion -verbose -congestion_report_file $report_dir/placed_congestion.rpt
