# Functional ECO of scid on a final database

source [file join [file dirname [info script]] setup.tcl]

read_db $env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Take the fill out
# The base layers have no spare cells, so the new cells need free sites,
# and fill is added again once they are placed.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: removed $fillers fill cells"

# Note the pins of every signal net and the place of every cell
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}

# Look up a cell or net by its netlist name
# Escaped names keep their brackets as written in the database.
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [$block find$kind $candidate]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "eco: no $kind $name"
}

# Apply the patch from the new netlist
set added {}
# A new cell's brackets are escaped, as the netlist reader stores the
# names of the base's registers, so that netlist, DEF and SPEF agree.
proc eco_add_cell {name master} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  odb::dbBoolProperty_create $inst eco_added 1
  lappend ::added $name
}
proc eco_connect {owner pin net} {
  set iterm [[eco_find Inst $owner] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $owner has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_find Net $net]
}
set removed {}
proc eco_remove_cell {name} {
  set inst [eco_find Inst $name]
  lappend ::removed $name
  odb::dbInst_destroy $inst
}
source $env(ECO_EDITS)
connect_supplies

# Delete nets that nothing is on now
set deleted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr deleted
  }
}
puts "eco: added [llength $added] cells, removed [llength $removed], deleted $deleted empty nets"

# Start each new cell at the middle of the cells that it connects
# Cells whose neighbours are all new wait for a later pass.
set waiting $added
set started {}
while {[llength $waiting] > 0} {
  set still {}
  foreach name $waiting {
    set inst [eco_find Inst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        set peer_name [$peer getName]
        if {[lsearch -exact $added $peer_name] >= 0 && ![dict exists $started $peer_name]} continue
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend still $name
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    dict set started $name 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco: [llength $still] new cells connect no placed cell, [lindex $still 0] first"
  }
  set waiting $still
}

# Place the new cells with every other cell locked
# Cells that were FIXED stay so, and the others go back to their status
# afterwards, so only new cells move.
apply_padding
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the start cells that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
    incr moved
    puts "eco: start cell $name moved"
  }
}
puts "eco: $moved start cells moved"

# Route again only the nets whose pins changed
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set after [net_pins]
set touched 0
set rerouted {}
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
  incr touched
}
puts "eco: routing $touched nets again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_cones_drc.rpt -verbose 1
set report [open $report_dir/eco_cones_nets.txt w]
puts $report [join $rerouted \n]
close $report
puts "FIGURE eco_nets_rerouted $touched"
puts "FIGURE eco_start_cells_moved $moved"
save_stage routed
