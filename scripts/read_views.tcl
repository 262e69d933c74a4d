# Hand-off views read back

set check_name read_views
set uncertainty {}
source [file join [file dirname [info script]] check_common.tcl]

set section [string trim $env(VIEW_SECTION)]
set view_dir [string trim $env(VIEW_DIR)]
set_thread_count 2

# Read LEF files and stop on the first that fails
proc read_lefs {lefs} {
  foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
      cannot_run "reading $lef: $message"
    }
  }
}

# Read Liberty files and stop on the first that fails
proc read_libs {libs} {
  foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
      cannot_run "reading $lib: $message"
    }
  }
}

# Read the clocks, uncertainties, case analysis and derates of the model constraints
# Port delays and loads are left out, as the timing model leaves them out,
# and each port gets a delay of 0 below. Both sessions propagate the
# clocks. With ideal clocks the model's arcs would be shifted by its clock
# tree path, as a chip before its own clock tree sees them. In the model
# session the derates stand for the chip's own, which the chip applies to
# the model as to any cell. The SRAM lines match no library cell there and
# are dropped with a warning.
proc read_clocks {sdc} {
  set input [open $sdc r]
  set kept 0
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*(set_units|create_clock|set_clock_uncertainty|set_case_analysis|set_timing_derate)\s} $line]} {
      uplevel #0 $line
      incr kept
    }
    if {[regexp {set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks\s+(\S+)\]} $line -> check value clock]} {
      dict set ::uncertainty $clock $check $value
    }
  }
  close $input
  note "$kept clock, mode and derate lines of $sdc"
}

# Print the timing of each sampled port at zero port delay
# An input gives its setup and hold times against its clock and an output
# its largest and smallest clock-to-output delay at a load of 8 fF.
proc report_ports {kind} {
  set load 8
  foreach entry [string trim $::env(VIEW_PORTS)] {
    lassign [split $entry :] port_name clock_name
    set port [get_ports $port_name]
    if {[llength $port] == 0} {
      cannot_run "no port $port_name"
    }
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    set setup_margin [dict get $::uncertainty $clock_name setup]
    set hold_margin [dict get $::uncertainty $clock_name hold]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $port
      set paths_max [find_timing_paths -from $port -path_delay max]
      set paths_min [find_timing_paths -from $port -path_delay min]
    } else {
      set_load $load $port
      set_output_delay 0 -clock $clock $port
      set paths_max [find_timing_paths -to $port -path_delay max]
      set paths_min [find_timing_paths -to $port -path_delay min]
    }
    if {[llength $paths_max] == 0 || [llength $paths_min] == 0} {
      puts "PORT $kind $port_name $clock_name none"
    } else {
      set slack_max [get_property [lindex $paths_max 0] slack]
      set slack_min [get_property [lindex $paths_min 0] slack]
      if {$direction eq "input"} {
        set late [expr {$period - $setup_margin - $slack_max}]
        set early [expr {-$slack_min - $hold_margin}]
      } else {
        set late [expr {$period - $setup_margin - $slack_max}]
        set early [expr {$slack_min + $hold_margin}]
      }
      puts [format "PORT %s %s %s %s %.1f %.1f" $kind $port_name $clock_name $direction $late $early]
    }
    if {$direction eq "input"} {
      unset_input_delay -clock $clock $port
    } else {
      unset_output_delay -clock $clock $port
    }
  }
}

switch $section {
  lef {
    # Read the abstract in the router
    read_lefs [list [lindex [input_files CHECK_LEFS FLOW_LEFS] 0] $view_dir/scid.lef]
    set master [[ord::get_db] findMaster scid]
    if {$master eq "NULL"} {
      cannot_run "$view_dir/scid.lef has no macro scid"
    }
    note [format "macro scid, class %s, %.3f um by %.3f um" [$master getType] \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

    # Count the pins by use, direction and layer
    set groups {}
    foreach mterm [$master getMTerms] {
      set layers {}
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          incr shapes
        }
      }
      set key "[string tolower [$mterm getSigType]] [string tolower [$mterm getIoType]] on [join [lsort -unique $layers] {, }]"
      dict incr groups $key
      if {[$mterm getSigType] in {POWER GROUND}} {
        note "supply pin [$mterm getName], $shapes shapes on [join [lsort -unique $layers] {, }]"
      }
    }
    dict for {key count} $groups {
      note "$count pins: $key"
    }

    # Sum the obstructions by layer
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set layers {}
    set covered {}
    set rule {}
    foreach box [$master getObstructions] {
      set layer_name [[$box getTechLayer] getName]
      dict incr layers $layer_name
      if {![dict exists $covered $layer_name]} {
        dict set covered $layer_name 0.0
      }
      dict set covered $layer_name [expr {[dict get $covered $layer_name] + double([$box getDX]) * [$box getDY]}]
      dict set rule $layer_name [$box getDesignRuleWidth]
    }
    dict for {layer_name count} $layers {
      set rule_width [dict get $rule $layer_name]
      note [format "obstruction %s: %d shapes over %.1f%% of the block%s" $layer_name $count \
        [expr {100 * [dict get $covered $layer_name] / $area}] \
        [expr {$rule_width >= 0 ? [format ", design rule width %.3f um" [ord::dbu_to_microns $rule_width]] : ""}]]
    }
  }
  model {
    # Read the timing model of one corner in a wrapper netlist
    set corner $env(VIEW_CORNER)
    read_libs [list $view_dir/scid_$corner.lib]
    read_verilog [input_file VIEW_WRAPPER]
    link_design scid_chip
    note "scid_$corner.lib links as cell [get_full_name [get_lib_cells */scid]]"
    report_lib_cell [get_full_name [get_lib_cells */scid]] > [string trim $env(VIEW_WORK)]/scid_$corner.arcs
    read_clocks $view_dir/model.sdc
    set_propagated_clock [all_clocks]
    report_ports model
  }
  block {
    # Read the routed block with the corner's libraries and parasitics
    set corner $env(VIEW_CORNER)
    set design [input_file VIEW_DESIGN]
    if {[file extension $design] eq ".odb"} {
      read_db $design
    } else {
      read_lefs [input_files CHECK_LEFS FLOW_LEFS]
      read_def $design
    }
    read_libs [input_files VIEW_LIBS]
    note "reading $view_dir/scid_$corner.spef"
    if {[catch {read_spef $view_dir/scid_$corner.spef} message]} {
      cannot_run "reading scid_$corner.spef: $message"
    }
    read_clocks $view_dir/model.sdc
    set_propagated_clock [all_clocks]
    report_parasitic_annotation
    report_ports block
  }
  netlist {
    # Link the netlist with the kit's cells
    read_lefs [input_files CHECK_LEFS FLOW_LEFS]
    read_libs [input_files VIEW_LIBS]
    if {[catch {read_verilog $view_dir/scid.v} message]} {
      cannot_run "reading scid.v: $message"
    }
    if {[catch {link_design scid} message]} {
      cannot_run "linking scid.v: $message"
    }
    set block [ord::get_db_block]
    set macros 0
    set cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr macros
      } else {
        incr cells
      }
    }
    note "scid.v links with $cells cells and $macros macros, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"

    # Time the netlist from its hand-off constraints and parasitics
    set mode [string trim $env(VIEW_MODE)]
    if {[catch {read_sdc $view_dir/scid_$mode.sdc} message]} {
      cannot_run "reading scid_$mode.sdc: $message"
    }
    if {[catch {read_spef $view_dir/scid_SS.spef} message]} {
      cannot_run "reading scid_SS.spef: $message"
    }
    report_parasitic_annotation
    set clocks [lmap clock [all_clocks] {format "%s %.2f ps" [get_name $clock] [get_property $clock period]}]
    note [format "scid_%s.sdc on scid.v and scid_SS.spef: clocks %s, setup WNS %.1f ps, hold WNS %.1f ps" \
      $mode [join $clocks {, }] [worst_slack -max] [worst_slack -min]]
  }
  default {
    cannot_run "unknown section $section"
  }
}
exit 0
