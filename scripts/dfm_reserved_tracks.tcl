# Wire on reserved M6 and M7 tracks

set check_name dfm_reserved_tracks
source [file join [file dirname [info script]] check_common.tcl]

set reserved_layers {M6 M7}
set reserved_every 4

set block [read_design]
set tech [[ord::get_db] getTech]

# Find the reserved tracks
# Tracks are counted from the first track of the block's own TRACKS
# statement in the layer's routing direction, because the router and the
# flow's reservation use exactly that grid. The technology LEF's offset is 0
# and would put the count on another origin. Every wire, and every via's
# metal, that comes closer to a reserved track than the layer's spacing
# takes that track, since a minimum-width bus wire on it would then break
# the spacing rule.
set reserved {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    cannot_run "the technology has no layer $layer_name"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    cannot_run "the DEF has no TRACKS for $layer_name"
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set patterns [$grid getNumGridPatternsY]
    set tracks [$grid getGridY]
  } else {
    set patterns [$grid getNumGridPatternsX]
    set tracks [$grid getGridX]
  }
  if {$patterns != 1 || [llength $tracks] < 2} {
    cannot_run "$layer_name has $patterns track patterns in its routing direction, where one is needed"
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict set reserved $layer_name [list $horizontal $first $pitch [llength $tracks] $reach]
  note [format "%s: %d tracks from %.3f um, pitch %.3f um, every %dth reserved, keep-out %.3f um either side" \
    $layer_name [llength $tracks] [microns $first] [microns $pitch] $reserved_every [microns $reach]]
}

# Collect the metal on reserved tracks
# Each reserved track gets the intervals along it that signal and clock
# metal covers, so that a via on a wire is not counted twice.
set covered {}
set offenders {}
set routed_nets 0
set unrouted_nets 0
foreach net [$block getNets] {
  if {[is_supply $net]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted_nets
    }
    continue
  }
  incr routed_nets
  foreach box [net_boxes $net $reserved_layers] {
    lassign $box layer_name x0 y0 x1 y1
    if {![dict exists $reserved $layer_name]} continue
    lassign [dict get $reserved $layer_name] horizontal first pitch count reach
    if {$horizontal} {
      lassign [list $y0 $y1 $x0 $x1] low high along_low along_high
    } else {
      lassign [list $x0 $x1 $y0 $y1] low high along_low along_high
    }
    set step [expr {$pitch * $reserved_every}]
    set index [expr {int(ceil(double($low - $reach - $first) / $step)) * $reserved_every}]
    if {$index < 0} {
      set index 0
    }
    for {} {$index < $count} {incr index $reserved_every} {
      set track [expr {$first + $index * $pitch}]
      if {$track - $reach >= $high} break
      if {$track + $reach <= $low} continue
      dict lappend covered "$layer_name $index" [list $along_low $along_high]
      dict lappend offenders [$net getName] "$layer_name $index"
    }
  }
}
note "$routed_nets signal and clock nets routed, $unrouted_nets not"
if {$routed_nets == 0} {
  cannot_run "the DEF holds no routed signal or clock wire"
}

# Measure the covered length of each reserved track
set total 0
set per_layer {M6 0 M7 0}
dict for {key intervals} $covered {
  lassign $key layer_name index
  set length 0
  set reach_end {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$reach_end eq "" || $low > $reach_end} {
      set length [expr {$length + $high - $low}]
      set reach_end $high
    } elseif {$high > $reach_end} {
      set length [expr {$length + $high - $reach_end}]
      set reach_end $high
    }
  }
  dict incr per_layer $layer_name $length
  set total [expr {$total + $length}]
}
dict for {layer_name length} $per_layer {
  note [format "%s: %.3f um of reserved track taken" $layer_name [microns $length]]
}
set shown 0
dict for {net_name keys} $offenders {
  if {[incr shown] > 10} break
  note "on a reserved track: $net_name ([join [lsort -unique $keys] {, }])"
}

figure dfm_reserved_track_wire_um [format %.3f [microns $total]]
verdict [expr {$total == 0 && $unrouted_nets == 0}] \
  [format "%.3f um of signal and clock metal on reserved M6 and M7 tracks, %d nets unrouted (both must be 0)" \
    [microns $total] $unrouted_nets]
finish
