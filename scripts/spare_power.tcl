# Power of the spare cells

set check_name spare_power
source [file join [file dirname [info script]] check_common.tcl]

# Read the design, its timing views and the functional constraints
# CHECK_LIBS names the corner's views, the typical ones for the figures of
# the sign-off's power check.
set block [read_design]
foreach lib [input_files CHECK_LIBS FLOW_LIBS] {
  if {[catch {read_liberty $lib} message]} {
    cannot_run "reading $lib: $message"
  }
}
set sdc [input_file CHECK_SDC]
note "reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  cannot_run "reading $sdc: $message"
}
if {[info exists env(CHECK_SPEF)] && [string trim $env(CHECK_SPEF)] ne ""} {
  set spef [input_file CHECK_SPEF]
  note "reading $spef"
  if {[catch {read_spef $spef} message]} {
    cannot_run "reading $spef: $message"
  }
}
set_propagated_clock [all_clocks]

# Sort the spare cells by kind
# Island ties hold every spare input, and the spare flip-flops are clocked,
# so their clock pins are the only spare pins that toggle.
set groups {gates {} flops {} ties {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[string match spare_*_tie_* $name]} {
    dict lappend groups ties $name
  } elseif {[[$inst getMaster] isSequential]} {
    dict lappend groups flops $name
  } else {
    dict lappend groups gates $name
  }
}
dict for {group names} $groups {
  if {![llength $names]} {
    cannot_run "no spare $group in [input_file CHECK_DEF]"
  }
}

# Sum their power
set corner [sta::cmd_corner]
proc group_power {names} {
  set sums {0.0 0.0 0.0 0.0}
  foreach name $names {
    set power [sta::instance_power [get_cells $name] $::corner]
    set sums [lmap sum $sums value $power {expr {$sum + $value}}]
  }
  return $sums
}
dict for {group names} $groups {
  lassign [group_power $names] internal switching leakage total
  note [format "%d spare %s: internal %.3f uW, switching %.3f uW, leakage %.3f uW, total %.3f uW" \
    [llength $names] $group [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
  figure spare_${group}_leakage_uw [format "%.3f" [expr {$leakage * 1e6}]]
  if {$group eq "flops"} {
    figure spare_flops_clock_uw [format "%.3f" [expr {($internal + $switching) * 1e6}]]
  }
}

# Compare with the whole block's leakage
lassign [sta::design_power $corner] internal switching leakage total
figure block_leakage_uw [format "%.3f" [expr {$leakage * 1e6}]]
finish
