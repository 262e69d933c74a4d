# Route check of scid

source [file join [file dirname [info script]] setup.tcl]

set failures 0
proc verdict {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}]: $message"
  if {!$passed} {
    incr ::failures
  }
}
proc listed {items} {
  expr {[llength $items] ? ": [join [lrange $items 0 4] {, }]" : ""}
}

# Read the routed design
set def_file $env(CHECK_ROUTE_DEF)
set mode $env(CHECK_ROUTE_MODE)
puts "check_route: $def_file in mode $mode"
define_corners slow fast
read_layout_views
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Check the macros
# A macro must be fixed, inside the core, on the manufacturing grid, upright
# or mirrored, so that its M4 pins stay on their tracks, and clear of every
# other macro.
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults [string tolower [$inst getPlacementStatus]]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "off the grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "over [$other getName]"
    }
  }
  if {[llength $faults]} {
    lappend illegal "[$inst getName] ([join $faults {, }])"
  }
}
verdict [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros fixed in the core, on the grid and apart[listed $illegal]"

# Check the supplies
# Every supply pin must be on a net of its kind, and each supply net must
# hang together from its pins down to the rails.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] "every supply pin on a supply net of its kind, [llength $loose] not[listed $loose]"
foreach net_name {VDD VSS} {
  set joined [expr {![catch {check_power_grid -net $net_name -error_file $report_dir/check_route_$net_name.rpt} message]}]
  verdict $joined "$net_name grid connected[expr {$joined ? "" : ": $message"}]"
}

# Check that every signal net is routed
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict [expr {[llength $unrouted] == 0}] "every signal net routed, [llength $unrouted] not[listed $unrouted]"

# Check the routing rules
drt::check_drc -output_file $report_dir/check_route_drc.rpt
set channel [open $report_dir/check_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
verdict [expr {$markers == 0}] "$markers router rule violations (report check_route_drc.rpt)"

# Read the timing views of both corners
foreach lib $env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $platform_dir/setRC.tcl
set extracted [expr {![catch {extract_routes $report_dir/check_route.spef} message]}]
verdict $extracted "parasitics extracted[expr {$extracted ? "" : ": $message"}]"

# Read the constraints of the mode
# Their messages are kept, because a constraint that matches nothing only
# gives a warning.
set ::clock_tree_built 1
set env(FLOW_SDC) $env(CHECK_ROUTE_SDC)
utl::teeStringBegin
read_constraints
set sdc_messages [utl::teeStringEnd]
set_propagated_clock [all_clocks]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_messages]
verdict [expr {[llength $unmatched] == 0}] "[llength $unmatched] constraints that match nothing[listed $unmatched]"

# Check for unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
set gaps [regexp -all -inline -line {^Warning: .*$} $setup_messages]
verdict [expr {[llength $gaps] == 0}] "constraints cover every endpoint and clock pin[listed $gaps]"

# Judge negative slack against the open items
# A negative slack passes only when signoff/pending lists it under the
# sign-off item that it would fail (slack:setup/MODE/SS and so on).
set pending_file [expr {[info exists env(CHECK_ROUTE_PENDING)] ? $env(CHECK_ROUTE_PENDING) : "signoff/pending"}]
set rows {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend rows $key
    }
  }
  close $channel
}
proc pending {item} {
  foreach key $::rows {
    lassign [split $key :] name check pattern
    set pattern [string map {\[ \\\[ \] \\\] ? \\?} $pattern]
    if {[string match $name $::design_top] && $check eq "slack" && ($pattern eq "" || [string match $pattern $item])} {
      return 1
    }
  }
  return 0
}
foreach {corner label} {slow SS fast FF} {
  foreach {side check} {max setup min hold} {
    set slack [worst_slack -$side -corner $corner]
    set item $check/$mode/$label
    verdict [expr {$slack >= 0 || [pending $item]}] [format "%s slack %.1f ps%s" $item $slack \
      [expr {$slack < 0 ? ([pending $item] ? ", listed in $pending_file" : ", not listed in $pending_file") : ""}]]
  }
}

puts "check_route: $failures failed"
if {$failures > 0} {
  exit 1
}
