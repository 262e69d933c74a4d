# Flow setup of scid

source [file join [file dirname [info script]] config.tcl]
if {[info exists env(FLOW_SETTINGS)] && $env(FLOW_SETTINGS) ne ""} {
  source $env(FLOW_SETTINGS)
}
source [file join [file dirname [info script]] query.tcl]
set build_dir $env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $flow_threads

# Read the kit's layout views
proc read_layout_views {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}

# Read the kit's timing views, slow corner
proc read_timing_views {} {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# Read the functional constraints and the wire model
proc read_constraints {} {
  global platform_dir
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops power
  # analysis, so they get the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::env(FLOW_DONT_USE)
  run_hook after_constraints
  if {[info exists ::routes_spef]} {
    read_routes $::routes_spef
  }
}

# Pad every cell with five or more signal pins
# The DFM rules give such cells one free site on each side. Padding lives in
# the session, not in the database, so every stage that places sets it.
proc apply_padding {} {
  global padding_min_signal_pins padding_sites
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE" && [signal_pin_count $master] >= $padding_min_signal_pins} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left $padding_sites -right $padding_sites
  puts "flow: padding on [llength $masters] cell masters"
}

# Source a hook of the installed tools
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "flow: hook $name"
    uplevel #0 [list source $hook]
  }
}

# Load a saved stage
proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_timing_views
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Read the kit's timing views at the slow and fast corners
# The macros have one typical view, which serves both corners.
proc read_corner_views {} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Load a stage with built clock trees at the slow and fast corners
# A routed stage is extracted before the constraints are read, so that port
# budgets count from the mean clock arrival over the real wires.
proc load_clocked_stage {stage {routed 0}} {
  global build_dir platform_dir
  read_db $build_dir/$stage.odb
  read_corner_views
  source $platform_dir/setRC.tcl
  if {$routed} {
    extract_routes $build_dir/$stage.spef
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Extract the detailed routes for timing
# The kit has one set of extraction rules, so each corner reads the same
# file, as in the sign-off.
proc extract_routes {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_routes $spef
}

# Read the extracted routes at each corner and time as the sign-off does
# Constraints read later read the file again, because the timer keeps the
# port loads that it saw when it first reduced a net.
proc read_routes {spef} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
  set ::routes_spef $spef
  run_hook signoff_view
}

# Report setup and hold at both corners
proc report_stage_timing {stage} {
  global report_dir
  foreach corner {slow fast} {
    puts [format "%s: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack \
      -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack \
      -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_${corner}_hold.rpt
  }
}

# Join the supply pins of every cell
# Cells that the scan, tree and repair steps added come without supply
# connections until this runs.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Repair hold with the kit's delay cells freed
proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_delay_cells
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "flow: saved $build_dir/$stage.odb and $stage.def"
}
