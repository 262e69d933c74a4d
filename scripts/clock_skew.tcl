# Clock insertion delay and skew at SS

set check_name clock_skew
source [file join [file dirname [info script]] check_common.tcl]

set insertion_limit_ps 380.0
set skew_limit_ps 60.0

# Read the design, its timing views and the functional constraints
set block [read_design]
foreach lib [input_files CHECK_LIBS FLOW_LIBS] {
  if {[catch {read_liberty $lib} message]} {
    cannot_run "reading $lib: $message"
  }
}
set sdc [lindex [input_files CHECK_SDC FLOW_SDC] 0]
note "reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  cannot_run "reading $sdc: $message"
}
if {[llength [all_clocks]] == 0} {
  cannot_run "$sdc defines no clock"
}

# Find the clock nets from the clocks' source ports
set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    cannot_run "clock [get_name $clock] must have one port as its source"
  }
  lappend clock_ports [get_name [lindex $sources 0]]
}
set clock_nets [dict keys [clock_network $block $clock_ports]]
note "[llength $clock_nets] clock nets from [join $clock_ports {, }]"

# Annotate the parasitics
# CHECK_SPEF gives them, or else they are extracted from the routed wires
# with CHECK_RC_RULES, by default the platform's rules. An unrouted clock
# net stops the check, because its delay would rest on no wire at all.
if {[info exists env(CHECK_SPEF)] && [string trim $env(CHECK_SPEF)] ne ""} {
  set spef [input_file CHECK_SPEF]
  note "reading $spef"
  if {[catch {read_spef $spef} message]} {
    cannot_run "reading $spef: $message"
  }
} else {
  if {![info exists env(CHECK_RC_RULES)] || $env(CHECK_RC_RULES) eq ""} {
    set env(CHECK_RC_RULES) [file join [input_file PLATFORM_DIR] rcx_patterns.rules]
  }
  set rules [input_file CHECK_RC_RULES]
  set unrouted [lmap net $clock_nets {
    if {[$net getWire] ne "NULL"} continue
    $net getName
  }]
  if {[llength $unrouted]} {
    cannot_run "[llength $unrouted] clock nets have no wire, so a routed DEF or CHECK_SPEF is needed"
  }
  close [file tempfile spef clock_skew.spef]
  note "extracting parasitics with $rules into $spef"

  # Take the layer resistances from the platform, because the technology
  # LEF gives none.
  source [file join [input_file PLATFORM_DIR] setRC.tcl]
  define_process_corner -ext_model_index 0 X
  if {[catch {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
  } message]} {
    cannot_run "extraction: $message"
  }
  file delete $spef
}

# Time the clocks as built
# Derates are removed, so the figures are the tree's own at the SS corner.
# On-chip variation belongs to the timing sign-off, not to these caps.
unset_timing_derate
set_propagated_clock [all_clocks]

# Stop on clock nets without parasitics
# The timer lists the drivers of nets that lack them, in whole or in part.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed {}
foreach line [split $annotation "\n"] {
  if {[string match Found* $line]} continue
  dict set listed [string map {\\ {}} [string trim $line]] 1
}
set unannotated {}
foreach net $clock_nets {
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend drivers {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  foreach driver $drivers {
    if {[dict exists $listed [string map {\\ {}} $driver]]} {
      lappend unannotated [$net getName]
    }
  }
}
if {[llength $unannotated]} {
  cannot_run "[llength $unannotated] clock nets have no parasitics: [join [lrange $unannotated 0 4] {, }]"
}

# Measure the insertion delay of every register and macro clock pin
# The insertion delay of a pin is the rising arrival there less the arrival
# at the clock's source port.
set worst_insertion 0
set worst_skew 0
set means {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  set source_arrival [get_property [lindex $sources 0] arrival_max_rise]
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    cannot_run "clock $clock_name reaches no register or macro"
  }
  set fastest {}
  set slowest {}
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      cannot_run "[get_full_name $pin] has no arrival of $clock_name"
    }
    set insertion [expr {$arrival - $source_arrival}]
    set sum [expr {$sum + $insertion}]
    if {$fastest eq "" || $insertion < [lindex $fastest 0]} {
      set fastest [list $insertion [get_full_name $pin]]
    }
    if {$slowest eq "" || $insertion > [lindex $slowest 0]} {
      set slowest [list $insertion [get_full_name $pin]]
    }
  }
  set mean [expr {$sum / [llength $pins]}]
  set skew [expr {[lindex $slowest 0] - [lindex $fastest 0]}]
  dict set means $clock_name $mean
  note [format "%s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps" \
    $clock_name [llength $pins] [lindex $fastest 0] [lindex $slowest 0] $mean]
  note [format "%s: earliest %s, latest %s" $clock_name [lindex $fastest 1] [lindex $slowest 1]]
  figure clock_insertion_max_${clock_name}_ps [format %.1f [lindex $slowest 0]]
  figure clock_insertion_mean_${clock_name}_ps [format %.1f $mean]
  figure clock_skew_${clock_name}_ps [format %.1f $skew]
  verdict [expr {[lindex $slowest 0] <= $insertion_limit_ps}] \
    [format "%s insertion delay %.1f ps (at most %.0f)" $clock_name [lindex $slowest 0] $insertion_limit_ps]
  verdict [expr {$skew <= $skew_limit_ps}] [format "%s skew %.1f ps (at most %.0f)" $clock_name $skew $skew_limit_ps]
  set worst_insertion [expr {max($worst_insertion, [lindex $slowest 0])}]
  set worst_skew [expr {max($worst_skew, $skew)}]
}
figure clock_insertion_max_ps [format %.1f $worst_insertion]
figure clock_skew_ps [format %.1f $worst_skew]

# Compare the clocks' mean insertion delays
# The crossings between related clocks are timed single-cycle paths, so the
# offset between their trees acts on them as skew and is held to the same
# cap.
if {[dict size $means] > 1} {
  set values [dict values $means]
  set offset [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  figure clock_mean_offset_ps [format %.1f $offset]
  verdict [expr {$offset <= $skew_limit_ps}] \
    [format "mean insertion delays of %s differ by %.1f ps (at most %.0f)" [join [dict keys $means] { and }] $offset $skew_limit_ps]
}
finish
