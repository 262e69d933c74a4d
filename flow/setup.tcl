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

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "flow: saved $build_dir/$stage.odb and $stage.def"
}
