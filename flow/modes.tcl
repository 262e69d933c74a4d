# Timing of scid in one mode at both corners

source [file join [file dirname [info script]] setup.tcl]

set_thread_count $late_threads
set stage $env(FLOW_STAGE)
set mode [file rootname [file tail $env(FLOW_SDC)]]

# Read the stage with the slow and fast corners
read_db $build_dir/$stage.odb
define_corners slow fast
foreach lib $env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Read the mode's constraints on the built trees
# Unlike the repair stages, scan_en keeps the level that the mode gives it.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Report slack per corner
foreach corner {slow fast} {
  puts [format "%s: %s mode, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $stage $mode $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -path_delay min_max -corner $corner -group_path_count 5 -sort_by_slack -digits 1 \
    > $report_dir/${stage}_${mode}_${corner}.rpt
}
