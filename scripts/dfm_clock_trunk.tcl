# Clock trunk wire off M6 and M7

set check_name dfm_clock_trunk
source [file join [file dirname [info script]] check_common.tcl]

set trunk_layers {M6 M7}

# Longest via-stack landing, two M6 and M7 pitches
# A stack that rises in place from a cell pin to M6 moves by at most one
# track pitch on each layer to meet the next layer's grid, and the largest
# pitch below M8 is 0.064 um. With the via enclosures at both ends such a
# landing stays below 0.128 um. A stack that steps aside, past a pair of M5
# supply straps for example, runs wire below M6, and that wire counts.
set landing_limit_um 0.128

set block [read_design]
set landing_limit [expr {round($landing_limit_um * [$block getDefUnits])}]

# Find the clock ports
# CHECK_CLOCK_PORTS names them, or else the clocks of design.json.
if {[info exists env(CHECK_CLOCK_PORTS)] && [string trim $env(CHECK_CLOCK_PORTS)] ne ""} {
  set clock_ports $env(CHECK_CLOCK_PORTS)
} else {
  set clock_ports {}
  if {![catch {open design.json} channel]} {
    set design [read $channel]
    close $channel
    if {[regexp {"clocks"\s*:\s*\[([^]]*)\]} $design -> clocks]} {
      set clock_ports [regexp -all -inline -- {"port"\s*:\s*"([^"]+)"} $clocks]
      set clock_ports [lmap {match port} $clock_ports {set port}]
    }
  }
  if {[llength $clock_ports] == 0} {
    cannot_run "no CHECK_CLOCK_PORTS, and design.json in [pwd] names no clock port"
  }
}

# Walk the clock networks from their ports
# A net whose loads are all buffers, inverters or clock gates is trunk. A
# net that drives a register or macro clock pin is a leaf net.
set network [clock_network $block $clock_ports]
set trunk [dict filter $network value trunk]
set leaves [dict filter $network value leaf]
note "[dict size $trunk] trunk nets and [dict size $leaves] leaf nets from [join $clock_ports {, }]"
if {[dict size $trunk] == 0} {
  cannot_run "no clock trunk found, every clock port drives its registers directly"
}

# Group boxes of one layer into touching pieces
proc connected_pieces {boxes} {
  set count [llength $boxes]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] layer ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] layer bx0 by0 bx1 by1
      if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} continue
      set root_i $i
      while {[lindex $parent $root_i] != $root_i} {
        set root_i [lindex $parent $root_i]
      }
      set root_j $j
      while {[lindex $parent $root_j] != $root_j} {
        set root_j [lindex $parent $root_j]
      }
      lset parent $root_j $root_i
    }
  }
  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    set root $index
    while {[lindex $parent $root] != $root} {
      set root [lindex $parent $root]
    }
    dict lappend pieces $root [lindex $boxes $index]
  }
  dict values $pieces
}

# Measure trunk wire off M6 and M7
# The metal of a net on one layer is split into connected pieces. A piece
# that fits within the landing limit belongs to a via stack. Every other
# piece counts with the centreline length of its segments.
set off_length 0
set on_length 0
set longest 0
set pieces_off 0
set unrouted {}
set offenders {}
dict for {net kind} $trunk {
  set boxes [net_boxes $net]
  if {[llength $boxes] == 0} {
    lappend unrouted [$net getName]
    continue
  }
  set by_layer {}
  foreach box $boxes {
    dict lappend by_layer [lindex $box 0] $box
  }
  set net_off 0
  dict for {layer_name layer_boxes} $by_layer {
    if {$layer_name in $trunk_layers} {
      foreach box $layer_boxes {
        lassign $box layer x0 y0 x1 y1 kind
        if {$kind eq "segment"} {
          set dx [expr {$x1 - $x0}]
          set dy [expr {$y1 - $y0}]
          set on_length [expr {$on_length + abs($dx - $dy)}]
        }
      }
      continue
    }
    set pieces [connected_pieces $layer_boxes]
    foreach members $pieces {
      set xs {}
      set ys {}
      set length 0
      foreach box $members {
        lassign $box layer x0 y0 x1 y1 kind
        lappend xs $x0 $x1
        lappend ys $y0 $y1
        if {$kind eq "segment"} {
          set length [expr {$length + abs(($x1 - $x0) - ($y1 - $y0))}]
        }
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
      if {$span <= $landing_limit} continue
      set net_off [expr {$net_off + $length}]
      set longest [expr {max($longest, $span)}]
      incr pieces_off
      dict lappend offenders [$net getName] [format "%s %.3f um at (%.3f, %.3f)" $layer_name [microns $length] \
        [microns [lindex $xs 0]] [microns [lindex $ys 0]]]
    }
  }
  set off_length [expr {$off_length + $net_off}]
}
if {[llength $unrouted]} {
  cannot_run "[llength $unrouted] trunk nets have no wire: [join [lrange $unrouted 0 4] {, }]"
}
note [format "trunk wire on M6 and M7: %.3f um" [microns $on_length]]
note [format "%d pieces below M6 longer than a landing, the longest %.3f um across" $pieces_off [microns $longest]]
set shown 0
dict for {net_name pieces} $offenders {
  if {[incr shown] > 10} break
  note "trunk wire off M6 and M7: $net_name [join $pieces {, }]"
}

figure dfm_trunk_wire_off_m6m7_um [format %.3f [microns $off_length]]
verdict [expr {$off_length == 0}] [format "%.3f um of clock trunk wire off M6 and M7 in %d of %d trunk nets (must be 0)" \
  [microns $off_length] [dict size $offenders] [dict size $trunk]]
finish
