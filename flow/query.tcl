# Design queries of scid

# Instances of a master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_names $found]
}

proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

# Signal pins of a master, without supplies
proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Edge of a master that holds its signal pins in orientation R0
proc master_pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set distances {west 0 east 0 south 0 north 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    dict incr distances west [$box xMin]
    dict incr distances east [expr {$width - [$box xMax]}]
    dict incr distances south [$box yMin]
    dict incr distances north [expr {$height - [$box yMax]}]
  }
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Edge of a placed instance that holds its signal pins
proc instance_pin_edge {inst} {
  set edge [master_pin_edge [$inst getMaster]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName]: orientation $orient is not planned for macros"
  }
  if {$orient in {MY R180}} {
    set edge [string map {west east east west} $edge]
  }
  if {$orient in {MX R180}} {
    set edge [string map {south north north south} $edge]
  }
  return $edge
}

# Orientation that turns a master's pins to the west or the east
proc orientation_facing {master side} {
  if {[master_pin_edge $master] eq $side} {
    return R0
  }
  return MY
}

# Box in front of a placed instance's pin edge, in DBU
proc pin_channel {inst depth} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [instance_pin_edge $inst] {
    west  { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east  { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
  }
}
