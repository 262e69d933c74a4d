# Hold buffers of a layout, counted by cause
#
# Counts the buffers that hold repair inserted (instances named hold<N>) in
# a layout, by the stage that inserted them, by the mode of the paths that
# they delay, and, for the functional ones, by where the launch and capture
# clock paths part. For each class it gives the unshared clock insertion at
# the fast corner and what the constraints' derates cost on it.
#
# Inputs, from the environment:
#   CHECK_DEF         the layout (DEF), normally the final one
#   CHECK_LEFS        the kit's LEF files, technology first (or FLOW_LEFS)
#   CHECK_STAGE_DEFS  pairs of stage name and DEF, in flow order; a buffer
#                     counts for the first stage whose DEF holds its name
#   CHECK_LIBS        the timing views of the fast corner
#   CHECK_SPEF        the layout's parasitics
#   CHECK_SDC         the functional constraints
#   CHECK_WORK        folder for the list of buffers and the path reports
#
# A buffer's mode comes from the pins that its output reaches through
# logic: a scan input is shift, any other register, gate or macro input or
# output port is functional, and a buffer that reaches both kinds counts as
# both. A functional buffer is placed by the worst functional hold path at
# the fast corner to the endpoints that it reaches, and a shift buffer by
# the chain link that it delays.
#
# Classes of the divergence point, from the clock pins of the launch and
# capture registers up to the clock port:
#   same_leaf       both pins hang on one leaf net
#   same_gate       different leaf nets behind the same clock gate
#   one_trunk_cell  different gates (or leaf drivers for ungated registers)
#                   driven by one trunk cell
#   other_branches  the paths part higher up
#   between_clocks  launch and capture on different clocks
#   port            the path starts or ends at a port
# Unshared insertion is the nominal delay from the divergence point to the
# launch and to the capture pin, summed. The derate cost is the time that
# the late derate on the capture side and the early derate on the launch
# side take from hold slack on those unshared parts, as the timer reports
# it with the constraints' derates against the same clocks without them.
#
# Exit codes: 0 when counted, 2 when an input is missing or cannot be read
# or a step cannot be completed.

set check_name hold_buffers
source [file join [file dirname [info script]] check_common.tcl]

set work [expr {[info exists env(CHECK_WORK)] && $env(CHECK_WORK) ne "" ? $env(CHECK_WORK) : "hold_buffers"}]
file mkdir $work

# Read the layout
set block [read_design]
set hold_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_insts $inst
  }
}
note "[llength $hold_insts] hold buffers among [llength [$block getInsts]] instances"
figure hold_buffers [llength $hold_insts]

# Attribute each buffer to the stage that inserted it
# The component names of each stage's DEF are read as text.
proc def_component_names {path} {
  if {[catch {open $path} channel]} {
    cannot_run "cannot open stage DEF $path: $channel"
  }
  set names [dict create]
  set inside 0
  set found 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS\s+[0-9]+\s*;} $line]} {
        set inside 1
        set found 1
      }
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    if {[regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
      dict set names $name 1
    }
  }
  close $channel
  if {!$found} {
    cannot_run "stage DEF $path has no COMPONENTS section"
  }
  return $names
}
if {![info exists env(CHECK_STAGE_DEFS)] || [llength $env(CHECK_STAGE_DEFS)] % 2 != 0 || [llength $env(CHECK_STAGE_DEFS)] == 0} {
  cannot_run "CHECK_STAGE_DEFS must give pairs of stage name and DEF"
}
set stage_names {}
set stage_sets {}
foreach {stage path} $env(CHECK_STAGE_DEFS) {
  note "reading the hold buffers of stage $stage from $path"
  lappend stage_names $stage
  lappend stage_sets [def_component_names $path]
}
set stage_of [dict create]
set stage_counts [dict create]
foreach stage [concat $stage_names unattributed] {
  dict set stage_counts $stage 0
}
foreach inst $hold_insts {
  set name [$inst getName]
  set stage unattributed
  foreach candidate $stage_names names $stage_sets {
    if {[dict exists $names $name]} {
      set stage $candidate
      break
    }
  }
  dict set stage_of $name $stage
  dict incr stage_counts $stage
}
dict for {stage count} $stage_counts {
  note "inserted at $stage: $count"
  figure hold_buffers_stage_$stage $count
}

# Sort the cells
proc is_sequential {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)} [$master getName]]}
}

# Return the endpoints that a net reaches through logic
# Each endpoint is a pin of a register, gate or macro, as inst/pin, or an
# output port as its name.
proc reached_endpoints {net} {
  set seen [dict create]
  set endpoints {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_sequential $master]} {
        lappend endpoints [list pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $endpoints
}

# Return the kind of an endpoint: shift, enable or functional
proc endpoint_kind {endpoint} {
  lassign $endpoint type name
  if {$type eq "port"} {
    return [expr {[string match scan_out* $name] ? "shift" : "functional"}]
  }
  set pin [lindex [split $name /] end]
  switch -- $pin {
    SI { return shift }
    SE { return enable }
    default { return functional }
  }
}

# Sort the buffers by mode
note "tracing the paths behind each buffer"
set mode_of [dict create]
set endpoints_of [dict create]
set mode_counts [dict create functional 0 shift 0 both 0 enable 0 none 0]
foreach inst $hold_insts {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set endpoints {}
  } else {
    set endpoints [reached_endpoints [$output getNet]]
  }
  set kinds [lsort -unique [lmap endpoint $endpoints {endpoint_kind $endpoint}]]
  if {"functional" in $kinds && "shift" in $kinds} {
    set mode both
  } elseif {"functional" in $kinds} {
    set mode functional
  } elseif {"shift" in $kinds} {
    set mode shift
  } elseif {"enable" in $kinds} {
    set mode enable
  } else {
    set mode none
  }
  dict set mode_of [$inst getName] $mode
  dict set endpoints_of [$inst getName] $endpoints
  dict incr mode_counts $mode
}
dict for {mode count} $mode_counts {
  note "mode $mode: $count"
  figure hold_buffers_mode_$mode $count
}

# Read the fast corner's views, the parasitics and the constraints
foreach lib [input_files CHECK_LIBS] {
  if {[catch {read_liberty $lib} message]} {
    cannot_run "reading $lib: $message"
  }
}
set spef [input_file CHECK_SPEF]
note "reading $spef"
if {[catch {read_spef $spef} message]} {
  cannot_run "reading $spef: $message"
}
set sdc [input_file CHECK_SDC]
note "reading $sdc"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  cannot_run "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# Map the clock networks
# Each clock net records the cell that drives it, and each tree cell the
# net at its clock input, so that a pin's way to the port can be walked up.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_name [lindex [get_property $clock sources] 0]]
}
set network [clock_network $block $clock_ports]
set driver_of [dict create]
set input_net_of [dict create]
set root_of [dict create]
dict for {net kind} $network {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    dict set root_of $net [[lindex [$net getBTerms] 0] getName]
    continue
  }
  dict set driver_of $net $driver
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $network [$iterm getNet]]
        && [[$iterm getMTerm] getName] in {A CLK}} {
      dict set input_net_of $driver [$iterm getNet]
    }
  }
}

# Return a clock pin's tree cells from the port down, and its clock port
proc clock_path {pin_name} {
  global block driver_of input_net_of root_of
  lassign [split $pin_name /] inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    cannot_run "no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  set cells {}
  set guard 0
  while {[dict exists $driver_of $net]} {
    set cell [dict get $driver_of $net]
    set cells [linsert $cells 0 $cell]
    if {![dict exists $input_net_of $cell] || [incr guard] > 100} {
      cannot_run "the clock path of $pin_name cannot be walked up from [$cell getName]"
    }
    set net [dict get $input_net_of $cell]
  }
  if {![dict exists $root_of $net]} {
    cannot_run "the clock path of $pin_name does not reach a clock port"
  }
  list [dict get $root_of $net] $cells
}

proc is_gate {cell} {
  string match ICG* [[$cell getMaster] getName]
}

# Return the output pin of a tree cell
proc cell_output {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[$cell getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Classify a launch and capture clock pin, and return the class and the
# divergence pin
proc divergence {launch capture} {
  lassign [clock_path $launch] launch_root launch_cells
  lassign [clock_path $capture] capture_root capture_cells
  if {$launch_root ne $capture_root} {
    return [list between_clocks ""]
  }
  set common {}
  foreach a $launch_cells b $capture_cells {
    if {$a eq "" || $b eq "" || $a ne $b} break
    set common $a
  }
  set point [expr {$common eq "" ? $launch_root : [cell_output $common]}]
  if {[lindex $launch_cells end] eq [lindex $capture_cells end]} {
    return [list same_leaf $point]
  }
  set launch_gate [lsearch -inline -all -not -exact [lmap cell $launch_cells {expr {[is_gate $cell] ? $cell : ""}}] ""]
  set capture_gate [lsearch -inline -all -not -exact [lmap cell $capture_cells {expr {[is_gate $cell] ? $cell : ""}}] ""]
  if {[llength $launch_gate] && [lindex $launch_gate end] eq [lindex $capture_gate end]} {
    return [list same_gate $point]
  }
  # The gate level: the nearest gate, or the leaf driver of an ungated pin
  set launch_level [expr {[llength $launch_gate] ? [lindex $launch_gate end] : [lindex $launch_cells end]}]
  set capture_level [expr {[llength $capture_gate] ? [lindex $capture_gate end] : [lindex $capture_cells end]}]
  set launch_index [lsearch -exact $launch_cells $launch_level]
  set capture_index [lsearch -exact $capture_cells $capture_level]
  set launch_parent [expr {$launch_index > 0 ? [lindex $launch_cells [expr {$launch_index - 1}]] : ""}]
  set capture_parent [expr {$capture_index > 0 ? [lindex $capture_cells [expr {$capture_index - 1}]] : ""}]
  if {$launch_parent ne "" && $launch_parent eq $capture_parent} {
    return [list one_trunk_cell $point]
  }
  return [list other_branches $point]
}

# Find the worst functional hold path through each buffer
# With scan_en held low by the functional constraints, no path through a
# buffer of both modes reaches a scan input here.
note "finding the worst functional hold path through each buffer"
set through_path [dict create]
set timed 0
foreach inst $hold_insts {
  set name [$inst getName]
  if {[dict get $mode_of $name] ni {functional both}} continue
  set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} continue
  set path_end [lindex $ends 0]
  dict set through_path $name [list [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  if {[incr timed] % 2000 == 0} {
    note "$timed buffers timed"
  }
}
note "$timed functional buffers lie on a timed hold path"

# Find the launch of each shift buffer's chain link
# The scan input is walked back through buffers and inverters to the
# register or port that drives it.
proc chain_launch {pin_name} {
  global block
  lassign [split $pin_name /] inst_name pin
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  for {set guard 0} {$guard < 200} {incr guard} {
    if {[llength [$net getBTerms]]} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_sequential [$inst getMaster]]} {
      return [clock_pin_of [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Read the clock arrivals with the constraints' derates
proc arrival {pin_name edge} {
  set value [get_property [get_pins $pin_name] arrival_${edge}_rise]
  if {![string is double -strict $value]} {
    cannot_run "$pin_name has no clock arrival"
  }
  return $value
}

# Return the clock pin of a register, gate or macro
# The timer's names lack the escapes that the database keeps before
# brackets, so a name is tried both ways.
proc clock_pin_of {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
  }
  if {$inst eq "NULL"} {
    cannot_run "no instance $inst_name"
  }
  return "[$inst getName]/[expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]"
}

# Pair each buffer with its launch and capture clock pins
note "pairing each buffer with its launch and capture registers"
set pairs [dict create]
foreach inst $hold_insts {
  set name [$inst getName]
  set mode [dict get $mode_of $name]
  set pair ""
  if {$mode in {functional both}} {
    if {[dict exists $through_path $name]} {
      lassign [dict get $through_path $name] start_name end_name slack
      if {[string first / $start_name] < 0} {
        set launch port:$start_name
      } else {
        set launch [clock_pin_of [lindex [split $start_name /] 0]]
      }
      if {[string first / $end_name] < 0} {
        set capture port:$end_name
      } else {
        set capture [clock_pin_of [lindex [split $end_name /] 0]]
      }
      set pair [list functional $launch $capture $slack $end_name]
    }
  } elseif {$mode eq "shift"} {
    foreach endpoint [dict get $endpoints_of $name] {
      if {[endpoint_kind $endpoint] ne "shift" || [lindex $endpoint 0] ne "pin"} continue
      set end_name [lindex $endpoint 1]
      set launch [chain_launch $end_name]
      set capture "[lindex [split $end_name /] 0]/CLK"
      set pair [list shift $launch $capture "" $end_name]
      break
    }
  }
  dict set pairs $name $pair
}

# Classify the pairs and read the derated arrivals
note "classifying the divergence points"
set classes {same_leaf same_gate one_trunk_cell other_branches between_clocks port unpaired}
set class_of [dict create]
set derated [dict create]
dict for {name pair} $pairs {
  if {$pair eq ""} {
    dict set class_of $name [list unpaired ""]
    continue
  }
  lassign $pair kind launch capture slack
  if {[string match port:* $launch] || [string match port:* $capture] || $launch eq ""} {
    dict set class_of $name [list port ""]
    continue
  }
  set found [divergence $launch $capture]
  dict set class_of $name $found
  lassign $found class point
  if {$class eq "between_clocks"} continue
  dict set derated $name [list [arrival $launch min] [arrival $capture max] [arrival $point min] [arrival $point max]]
}

# Report the worst hold path of each functional class in full
# Paths into macros are reported apart from those between registers.
note "writing the worst path of each functional class"
set worst_of_class [dict create]
dict for {name pair} $pairs {
  if {$pair eq ""} continue
  lassign $pair kind launch capture slack end_name
  if {$kind ne "functional" || $slack eq ""} continue
  set class [lindex [dict get $class_of $name] 0]
  if {[string match */clk $capture]} {
    append class _macro
  }
  if {![dict exists $worst_of_class $class] || $slack < [lindex [dict get $worst_of_class $class] 0]} {
    dict set worst_of_class $class [list $slack $launch $capture $end_name]
  }
}
dict for {class worst} $worst_of_class {
  lassign $worst slack launch capture end_name
  set from [expr {[string match port:* $launch] ? [get_ports [string range $launch 5 end]] : [get_pins $launch]}]
  set to [expr {[string match port:* $capture] ? [get_ports $end_name] : [get_pins $end_name]}]
  set report $work/worst_${class}.rpt
  set channel [open $report w]
  puts $channel "# Generated by scripts/hold_buffers.tcl: worst functional hold path of class $class at the fast corner"
  close $channel
  sta::redirect_file_append_begin $report
  report_checks -path_delay min -from $from -to $to -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1
  sta::redirect_file_end
  note [format "worst %s path: %s to %s, slack %.1f ps, in %s" $class $launch $capture $slack $report]
}
# Read the same arrivals without derates
unset_timing_derate
set nominal [dict create]
dict for {name values} $derated {
  lassign [dict get $pairs $name] kind launch capture
  set point [lindex [dict get $class_of $name] 1]
  dict set nominal $name [list [arrival $launch min] [arrival $capture max] [arrival $point min] [arrival $point max]]
}

# Sum up each mode and class
set table [dict create]
set list_file [open $work/hold_buffers.tsv w]
puts $list_file "# Generated by scripts/hold_buffers.tcl from $env(CHECK_DEF)"
puts $list_file "buffer\tstage\tmode\tclass\tlaunch\tcapture\tdivergence\tunshared_ps\tderate_cost_ps\tworst_hold_slack_ps"
foreach inst $hold_insts {
  set name [$inst getName]
  set mode [dict get $mode_of $name]
  lassign [dict get $class_of $name] class point
  lassign [dict get $pairs $name] kind launch capture slack
  set unshared ""
  set cost ""
  if {[dict exists $nominal $name]} {
    lassign [dict get $derated $name] launch_early capture_late point_early point_late
    lassign [dict get $nominal $name] launch_nominal capture_nominal point_nominal_early point_nominal_late
    set launch_unshared [expr {$launch_nominal - $point_nominal_early}]
    set capture_unshared [expr {$capture_nominal - $point_nominal_late}]
    set unshared [expr {$launch_unshared + $capture_unshared}]
    set cost [expr {(($capture_late - $point_late) - $capture_unshared) + ($launch_unshared - ($launch_early - $point_early))}]
  }
  set key [list [expr {$mode eq "both" ? "functional" : $mode}] $class]
  if {$mode eq "both"} {
    set key [list functional $class]
  }
  dict lappend table $key [list $unshared $cost]
  puts $list_file [join [list $name [dict get $stage_of $name] $mode $class $launch $capture $point \
    [expr {$unshared eq "" ? "" : [format %.1f $unshared]}] [expr {$cost eq "" ? "" : [format %.1f $cost]}] \
    [expr {$slack eq "" ? "" : [format %.1f $slack]}]] "\t"]
}
close $list_file
note "wrote $work/hold_buffers.tsv"

foreach mode {functional shift} {
  foreach class $classes {
    set key [list $mode $class]
    if {![dict exists $table $key]} {
      set entries {}
    } else {
      set entries [dict get $table $key]
    }
    set timed [lsearch -all -inline -not -index 0 $entries ""]
    set count [llength $entries]
    if {[llength $timed]} {
      set unshared [expr {[tcl::mathop::+ {*}[lmap entry $timed {lindex $entry 0}]] / [llength $timed]}]
      set cost [expr {[tcl::mathop::+ {*}[lmap entry $timed {lindex $entry 1}]] / [llength $timed]}]
      set text [format "mean unshared insertion %.1f ps, mean derate cost %.1f ps at FF" $unshared $cost]
      figure hold_buffers_${mode}_${class}_unshared_ps [format %.1f $unshared]
      figure hold_buffers_${mode}_${class}_derate_ps [format %.1f $cost]
    } else {
      set text "no insertion measured"
    }
    if {$count == 0} continue
    note "$mode, $class: $count buffers, $text"
    figure hold_buffers_${mode}_${class} $count
  }
}

note "counted"
exit 0
